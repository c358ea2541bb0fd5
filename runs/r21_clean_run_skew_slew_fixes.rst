R21 Clean run of the skew and slew fixes
========================================

R21 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``5a9796e`` with an empty build folder, pinned to 14 cores, in 2 h 21 min. The
commit holds the flow of trial R20b: the trim judged at SS, TT and FF, repair at
global route 20% inside the slew limit, and a ``BUFx12f`` beside slow drivers in the
ECO, with ``signoff/pending`` empty.

Flow
----

.. code-block:: text

   cts: round 3, clk latest 347.0 ps, target 338.4 ps, delay 20.7 ps to a load, 16.6 ps to a buffer
   cts: 3 root gates with enable slack under 20 ps, worst 5.6 ps
   clock_trim: global route: ss: 13383 flops from 309.4 to 350.7 ps, skew 41.3 ps
   [INFO RSZ-0038] Inserted 210 buffers in 124 nets.          (global route)
   clock_trim: extracted: ss: 13383 flops from 293.0 to 344.7 ps, skew 51.7 ps
   clock_trim: extracted: ff: 13383 flops from 203.0 to 243.1 ps, skew 40.1 ps
   eco_trim: 514 cells slowed by threshold voltage
   eco_trim: 14 gates back to their routed flavor
   clock_trim: trimmed: ss: 13383 flops from 311.7 to 344.7 ps, skew 33.0 ps, 2 outside 312 to 345 ps
   clock_trim: trimmed: tt: 13383 flops from 245.8 to 277.2 ps, skew 31.4 ps, 0 outside 244 to 277 ps
   clock_trim: trimmed: ff: 13383 flops from 210.1 to 243.1 ps, skew 33.0 ps, 0 outside 210 to 243 ps
   eco: before repair, setup WNS -15.9 ps, hold WNS -9.2 ps
   eco: 26 nets with a slow driver, 26 buffers beside their drivers
   eco: 219 HB4xp67_ASAP7_75t_R
   eco_slew: round 1: 51 pins over 93% of the slew limit, 43 of them over the limit, on 8 nets
   eco_slew: round 2: no pin over 93% of the slew limit on the routed wires

The tree stage gave the same figures as R19's, but global routing read the latest flop
1.7 ps earlier, and the routed wires left it at 344.7 ps. The ECO routed no clock net
again, and its first router start stopped on ``net15463`` once more and recovered.

Project checks and sign-off
---------------------------

.. code-block:: text

   clk      ss      13383    309.9    319.7    344.5     34.6     58.5       -79 to -41
   clk      tt      13383    245.0    256.1    277.0     32.1     39.8       -62 to -27
   clk      ff      13383    209.4    222.8    243.0     33.6     34.0       -53 to -19
   CLOCK REPORT PASS
   power_ratios: PASS idle to full load, standard cells: 9.6% (max 15%)
   power_ratios: PASS quarter to full load, standard cells: 37.3% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 33.9% (max 40%)
   targets: PASS slvt share: 8604 of 81926 standard cells (10.5%, at most 25%)
   scan_shift: PASS, 17 chains traced and flushed, all 13430 scan flops on them, 85782 bits compared
   four_state: PASS
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: sign-off and the project's checks passed

Sign-off with the release bars then ran in the same clone and build folder, with its
own output folder (``signoff run signoff/sutlej_hbu.toml --release``), and printed
``SIGNOFF PASS sutlej_hbu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. Commit ``5a9796e`` is release 1.1.

Setup is +7.1 ps at SS, on the enable of root gate ``_131320_`` from
``u_intake.head_material[9]_reg``. Hold is +5.6 ps at FF and +1.0 ps (0.98 ps) at SS,
both on paths from ``intake_data`` into the intake entry registers. IR drop is 1.81%,
port registers lie 24.8 ps from the mean clock arrival and clock slew is 39.8 ps.

Worst slew pins at SS
---------------------

Sign-off's extraction (``make worst-slew``), share of the 320 ps limit. R21 has 1,404
pins over 80% of the limit, against 2,051 in R19, and none over 95%.

.. list-table::
   :header-rows: 1

   * - rank
     - R19 pin (net)
     - slew, share
     - R21 pin (net)
     - slew, share
   * - 1
     - ``wire19325/A`` (``_043861_``)
     - 356.5 ps, 111.4%
     - ``_107311_/A2`` (``net11820``)
     - 295.6 ps, 92.4%
   * - 2
     - ``_114559_/B2`` (``_043861_``)
     - 356.4 ps, 111.4%
     - ``eco_slew_2919506/A`` (``net11820``)
     - 295.2 ps, 92.2%
   * - 3
     - ``place11451/A`` (``net18065``)
     - 316.0 ps, 98.8%
     - ``_113785_/A2`` (``net11820``)
     - 293.4 ps, 91.7%
   * - 4
     - ``place11450/A`` (``net18065``)
     - 316.0 ps, 98.8%
     - ``_110582_/A2`` (``net11820``)
     - 292.4 ps, 91.4%
   * - 5
     - ``wire19326/A`` (``_043838_``)
     - 315.8 ps, 98.7%
     - ``_114555_/A2`` (``net18225``)
     - 290.1 ps, 90.7%
   * - 6
     - ``_111364_/B2`` (``_043838_``)
     - 315.7 ps, 98.7%
     - ``_108938_/A2`` (``net18225``)
     - 290.0 ps, 90.6%
   * - 7
     - ``_107295_/B2`` (``_043838_``)
     - 315.3 ps, 98.5%
     - ``_112986_/A2`` (``net18225``)
     - 289.7 ps, 90.5%
   * - 8
     - ``_108102_/A1`` (``_043838_``)
     - 315.3 ps, 98.5%
     - ``_104577_/A2`` (``net18225``)
     - 289.6 ps, 90.5%
   * - 9
     - ``_100285_/C`` (``_043245_``)
     - 315.1 ps, 98.5%
     - ``_103245_/A2`` (``net18225``)
     - 289.2 ps, 90.4%
   * - 10
     - ``_110571_/B2`` (``_043838_``)
     - 315.0 ps, 98.4%
     - ``_105559_/A2`` (``net11820``)
     - 288.7 ps, 90.2%

Hold at SS
----------

The path that sets hold at SS starts at ``intake_data[514]``, whose input budget is
referred to ``u_resume.tags[194][1]_reg`` (early arrival 292.9 ps), and ends at
``u_intake.entry1[514]_reg`` (349.6 ps). The trim slowed two buffers on that register's
branch to RVT (``clkbuf_501`` and ``clkdelay_2560``), which lifts the port register
into the window, as design review RV-4 expects, and the data path has no hold buffer.
The ECO repairs hold with a 10 ps margin at SS and FF loaded in one session, and its
later rounds, which repair to no margin, found no hold miss. On the ECO's final
extraction the path was timed both ways:

.. code-block:: text

   SS and FF loaded, reported at SS:   302.9 v input external delay      10.9 slack (MET)
   SS alone:                           291.5 v input external delay      -0.5 slack (VIOLATED)

With both corners loaded, the input budget's reference arrival at SS reads 11.4 ps
later, so the ECO saw this port path 11 ps better than sign-off, which loads one
corner at a time. Sign-off's own extraction gives +0.98 ps. The fix is to repair hold
in one session a corner; it was not made in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (release 1.0)
     - R19
     - R21
   * - skew at the flops, SS / TT / FF (ps)
     - 63.4 / 52.2 / 46.7
     - 36.0 / 37.7 / 40.5
     - 34.6 / 32.1 / 33.6
   * - insertion, SS / TT / FF (ps)
     - 360.9 / 290.5 / 254.2
     - 346.7 / 281.5 / 248.1
     - 344.5 / 277.0 / 243.0
   * - setup at SS, hold at FF (sign-off, ps)
     - +13.1, +4.9
     - +9.3, +1.2
     - +7.1, +5.6
   * - worst hold, any corner (sign-off, ps)
     - +4.9 at FF
     - +1.2 at FF
     - +1.0 at SS
   * - worst slew at SS, share of the limit
     - under 100%
     - 111.4% (2 pins over)
     - 92.4%
   * - ECO hold buffers
     - 148
     - 218
     - 219
   * - quarter load, standard cells / with macros
     - 41.4% / 36.1%
     - 37.3% / 33.9%
     - 37.3% / 33.9%
   * - idle, standard cells
     - 11.7%
     - 9.5%
     - 9.6%
   * - standard cells, SLVT share
     - 81,951, 11.2%
     - 81,782, 10.5%
     - 81,926, 10.5%
   * - utilization
     - 52.7%
     - 52.7%
     - 52.8%
   * - tree, global route, detailed route, ECO (s)
     - 297, 256, 2,158, 3,739
     - 441, 242, 2,135, 3,529
     - 363, 310, 1,920, 2,721
   * - whole run
     - 2 h 37 min
     - 2 h 35 min
     - 2 h 21 min

What failed or went unchecked
-----------------------------

- Hold at SS is +0.98 ps, under 1 ps. Its cause is found (the ECO's hold repair
  reads the input budgets' reference arrival with two corners loaded), but no change
  was made for it in this run.
- The trials judged their fixes on R19's tree; R21's global routing differs from
  R20a's (41.3 against 43.1 ps of skew before repair), so its trim slowed 514 cells
  against 886 and the ECO added 219 hold buffers against 416.
