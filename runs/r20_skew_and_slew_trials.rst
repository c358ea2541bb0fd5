R20 Trials of the skew and slew fixes
=====================================

R19 missed two items: skew at the flops at FF (40.5 ps against 40 ps) and two pins of
net ``_043861_`` at 356.5 ps against the 320 ps slew limit at SS. R20 judged the fixes
for both on R19's own tree before a clean run. Each trial copied R19's build folder,
ran the flow of its commit from the stage that changed, and then ran sign-off's
``electrical``, ``slack``, ``clocks`` and ``power`` groups, each with its own
``--out``, with ``make clock-report``, ``make power-ratios`` and ``make worst-slew``.

Cause of the slew miss
----------------------

``_043861_`` is driven by ``_100902_``, an ``AND4x1`` at (169.6, 54.9) um that decodes
four nets. Two of them reach six other decoders placed around it, so the placer
kept it there, and its 16 loads (``AO32`` and ``AO221`` select pins) lie at 137 to 147
um in x and 69 to 94 um in y, 30 to 45 um away. The slew at its loads on each set of
parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - wire capacitance
     - driver
     - loads
   * - tree stage, placement estimate
     - 18.7 fF
     - 281 ps
     - 291 to 298 ps
   * - global route estimate (repair's last look)
     - 19.7 fF
     - 291 ps
     - 296 to 306 ps
   * - routed, extracted (before the ECO)
     - 25.5 fF
     - 357 ps
     - 369 to 390 ps
   * - after the ECO (sign-off)
     - 
     - ``AND4x2``, 279 ps
     - 356.5 ps at ``wire19325/A`` and ``_114559_/B2``

Repair at global route saw the net 4% inside the limit. Extraction gave the wire 29%
more capacitance than the estimate, and across R19 the 4,584 pins that routed over 240
ps read a median 1.19, a 90th percentile 1.32 and at most 1.54 times their estimate at
global route; 533 routed pins were over the limit. The ECO's ``repair_design`` put a
buffer (``wire19325``) next to the loads and upsized the driver to ``AND4x2``, which
left the 45 um wire on the driver. The slew rounds could not upsize further and
buffered far loads only behind fast drivers, so the net stood.

Cause of the skew miss
----------------------

The trim on the extracted wires judged SS alone. On R19's extraction it left 34.0 ps at
SS, but 36.8 ps at TT and 39.6 ps at FF, since a flavor swap moves a branch by a
different amount at each corner. Sign-off then read 36.0, 37.7 and 40.5 ps. The worst
pair at FF, ``u_return.outstanding[12][17]_reg`` (208.6 ps) to
``u_resume.resume_data[467]_reg`` (248.1 ps), had its early end on a branch that the
trim had slowed enough for SS only.

Fixes
-----

- The trim reads SS, TT and FF in one session, each against a 33 ps window below its
  own latest flop, and keeps a swap only where no corner moves away from its window.
  A flop's clock pin has one rising path for each corner, so the per-corner arrivals
  come from the timer's paths, and they equal the clock report's, which loads one
  corner at a time. Run on R19's extraction alone, it ends at 33.0, 32.6 and 35.6 ps,
  the pair above at 31.2 ps, and an intake entry register is then the earliest flop
  at FF.
- Repair at global route works 20% inside the slew limit.
- In the ECO, the far loads of a net whose driver's own edge is over half the limit
  go behind a buffer beside the driver, and the slew rounds run while a pin is over a
  share of the limit rather than over the limit.

R20a
----

Commit ``7acd5d0``: the three fixes, with a ``BUFx4f`` beside a slow driver and the
rounds at 95% of the limit. Global routing, detailed routing and the ECO ran again.

.. code-block:: text

   [INFO RSZ-0038] Inserted 223 buffers in 128 nets.          (global route, R19: 23 in 16)
   clock_trim: extracted: ss: 13383 flops from 293.2 to 346.9 ps, skew 53.6 ps
   clock_trim: trimmed: ss: 13383 flops from 313.9 to 346.9 ps, skew 33.0 ps, 1 outside 314 to 347 ps
   clock_trim: trimmed: tt: 13383 flops from 249.4 to 281.6 ps, skew 32.3 ps, 0 outside 249 to 282 ps
   clock_trim: trimmed: ff: 13383 flops from 212.6 to 248.2 ps, skew 35.6 ps, 47 outside 215 to 248 ps
   eco: before repair, setup WNS 6.1 ps, hold WNS -17.4 ps        (R19: -11.3, -13.8)
   eco: 16 nets with a slow driver, 16 buffers beside their drivers
   eco_slew: round 1: 46 pins over 95% of the slew limit, 34 of them over the limit, on 7 nets
   eco_slew: round 2: 8 pins over 95% of the slew limit, 1 of them over the limit, on 5 nets
   eco_slew: round 3: 1 pins over 95% of the slew limit, 1 of them over the limit, on 1 nets: eco_slew2_driver_4_net18668

.. code-block:: text

   clk      ss      13383    312.0    322.2    346.8     34.8     69.9       -81 to -36
   clk      tt      13383    248.6    257.6    281.6     33.0     47.5       -63 to -22
   clk      ff      13383    211.8    223.7    248.2     36.4     37.8       -53 to -13
   PASS  slack        42 of 42 items passed        setup +5.0 ps at SS, hold +9.9 ps at FF
   OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place10504/A 0.322 ns (at most 0.32)
   PASS  power        4 of 4 items passed
   power_ratios: PASS quarter to full load, standard cells: 37.3% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 33.9% (max 40%)

Skew closed at every corner, and hold at FF rose from +1.2 to +9.9 ps. Slew did not
close. Two of the ``BUFx4f`` buffers placed beside slow drivers were too weak for the
long wires that they took over, and round 1 put a second buffer beside each of them;
one such net ended at 322.0 ps (100.6%). Sign-off's extraction also read the slowest
pins about 2% above the ECO's own, so pins that the ECO saw under 95% read 95.0% in
sign-off.

R20b
----

Commit ``c79383c``: the buffer beside a slow driver is a ``BUFx12f``, a buffer so placed
that is still slow is upsized instead of given another, and the rounds run while a pin
is over 93%. Only the ECO and the stages after it ran again, on R20a's routed database.

.. code-block:: text

   eco: 18 nets with a slow driver, 18 buffers beside their drivers
   eco: 416 HB4xp67_ASAP7_75t_R
   eco_slew: round 1: 48 pins over 93% of the slew limit, 37 of them over the limit, on 7 nets
   eco_slew: round 2: 1 pins over 93% of the slew limit, 1 of them over the limit, on 1 nets: net18661
   eco_slew: round 3: no pin over 93% of the slew limit on the routed wires
   backend: eco done in 3520 s

.. code-block:: text

   clk      ss      13383    311.3    322.1    346.8     35.4     69.9       -81 to -36
   clk      tt      13383    248.4    257.5    281.6     33.2     47.5       -63 to -21
   clk      ff      13383    211.6    223.5    248.2     36.5     37.8       -53 to -13
   CLOCK REPORT PASS
   PASS  slack        42 of 42 items passed        setup +2.8 ps at SS, hold +10.0 ps at FF
   FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row sutlej_hbu:electrical: remove the row
   PASS  power        4 of 4 items passed
   power_ratios: PASS idle to full load, standard cells: 9.5% (max 15%)
   power_ratios: PASS quarter to full load, standard cells: 37.3% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 33.9% (max 40%)

Both misses closed. Every slew and capacitance item of the electrical group passed,
and the group failed only because R19's pending row no longer had anything to cover,
so the rows were removed before the clean run. Round 1 still found 37 pins over the
limit, on nets that the ECO's first repair had buffered and the router had lengthened,
and the second round took the last one. The ``BUFx12f`` buffers beside slow drivers
needed no second round.

Setup at SS fell to +2.8 ps, on the enable of root gate ``_131318__2`` from
``u_intake.head_material[9]_reg`` (R19: +9.3 ps on another path). The trim had
slowed that gate, read its enable at -47.0 ps and gave it back its routed flavor. The
same enable was the worst path at global route (+0.8 ps) in R19 and in R20a.
Hold at FF is +10.0 ps, now from ``u_intake.entry0[454]_reg`` into a state bank;
the paths from ``intake_data`` read +14.0 ps at SS and more at FF. The worst pair at
FF of R19 closed: ``u_return.outstanding[12][17]_reg`` sits 31 ps below the latest
flop, and the earliest flops at FF are now intake entry registers, the port
registers that the tree clocks early by design.

Worst slew pins at SS
---------------------

Sign-off's extraction (``make worst-slew``), share of the 320 ps limit:

.. list-table::
   :header-rows: 1

   * - rank
     - R19 pin (net)
     - slew, share
     - R20b pin (net)
     - slew, share
   * - 1
     - ``wire19325/A`` (``_043861_``)
     - 356.5 ps, 111.4%
     - ``_111130_/B1`` (``_053931_``)
     - 295.3 ps, 92.3%
   * - 2
     - ``_114559_/B2`` (``_043861_``)
     - 356.4 ps, 111.4%
     - ``_111218_/B1`` (``_053931_``)
     - 295.3 ps, 92.3%
   * - 3
     - ``place11451/A`` (``net18065``)
     - 316.0 ps, 98.8%
     - ``_111174_/B1`` (``_053931_``)
     - 293.0 ps, 91.6%
   * - 4
     - ``place11450/A`` (``net18065``)
     - 316.0 ps, 98.8%
     - ``wire19529/A`` (``_053931_``)
     - 292.9 ps, 91.5%
   * - 5
     - ``wire19326/A`` (``_043838_``)
     - 315.8 ps, 98.7%
     - ``_111128_/Y`` (``_053931_``)
     - 292.9 ps, 91.5%
   * - 6
     - ``_111364_/B2`` (``_043838_``)
     - 315.7 ps, 98.7%
     - ``_104778_/A2`` (``net11811``)
     - 287.9 ps, 90.0%
   * - 7
     - ``_107295_/B2`` (``_043838_``)
     - 315.3 ps, 98.5%
     - ``_101543_/B`` (``net11811``)
     - 287.9 ps, 90.0%
   * - 8
     - ``_108102_/A1`` (``_043838_``)
     - 315.3 ps, 98.5%
     - ``place10193/A`` (``_049047_``)
     - 287.7 ps, 89.9%
   * - 9
     - ``_100285_/C`` (``_043245_``)
     - 315.1 ps, 98.5%
     - ``place10195/A`` (``_049047_``)
     - 287.6 ps, 89.9%
   * - 10
     - ``_110571_/B2`` (``_043838_``)
     - 315.0 ps, 98.4%
     - ``place10194/A`` (``_049047_``)
     - 287.4 ps, 89.8%

R19 had 2,051 pins over 80% of the limit and R20b 1,388. The worst pin of R20b is at
92.3%, under the aim of 95%.

What failed or went unchecked
-----------------------------

- Only the four sign-off groups named above ran on the trials; DRC, LVS, IR drop and
  the rest waited for the clean run.
- Insertion at SS read 346.8 ps in R20a against R19's 346.7 ps. The trim never moves
  the latest flop; the 0.1 ps comes from the routing of the clock nets near the nets
  that global-route repair buffered.
- The ECO's hold buffers rose from 218 to 416, because the trim lifts more early
  flops, among them the intake entry registers, whose paths from ``intake_data`` then
  need hold delay. Those paths have ample setup slack, and setup stayed positive.
