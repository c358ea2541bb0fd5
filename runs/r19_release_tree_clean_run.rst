R19 Clean run of the release 1.1 clock network
==============================================

R19 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``328ae32`` with an empty build folder. The commit is R18's flow with each
gate's only buffer moved beside it after every legalisation of the balancing. R18 ran
beside it, at a lower priority, until R18 was stopped in its ECO.

Tree and global route
---------------------

.. code-block:: text

   cts: 12 of 193 loads above the gates within 30 ps of the latest sink (360.9 ps) moved up one level
   cts: round 1 added 666 delay buffers
   cts: 3 buffers moved beside the gate that drives them
   cts: round 3, clk latest 347.0 ps, target 338.4 ps
   cts: 3 root gates with enable slack under 20 ps, worst 5.6 ps
   clock_trim: global route: 13383 flops from 309.4 to 352.4 ps, skew 43.1 ps
   clock_trim: ff: from 203.2 to 237.3 ps, skew 34.1 ps

The three buffers moved were those of R18's late gates. Global routing left no
overflow, with setup +0.8 ps and hold -14.8 ps before the ECO.

Routed wires, trim and ECO
--------------------------

The offsets from global-route to extracted arrivals by top-level branch
(``make clock-offsets``, midpoint arrivals at SS) now run from -1.8 to 14.0 ps, and
the latest flop sits on a branch whose offset is -0.8 ps:

.. code-block:: text

   branch                    flops  routed max  extracted max  offset mean     min     max
   clkbuf_868                 3059       334.9          325.4         14.0     9.0    19.1
   clkbuf_869                 4386       331.7          335.1         -1.8    -9.0     4.8
   clkbuf_870                  794       336.7          328.0          8.5     4.9    12.6
   clkbuf_871                 1191       331.0          329.4          2.0    -2.4     5.8
   clkbuf_872                 3953       344.0          346.7         -0.8    -5.1     4.2

.. code-block:: text

   clock_trim: extracted: 13383 flops from 292.5 to 346.7 ps, skew 54.3 ps, 3274 outside 313 to 347 ps
   clock_trim: round 1, height 3, 2 cells slowed: 13383 flops from 312.6 to 346.7 ps, skew 34.2 ps
   eco_trim: 582 cells slowed by threshold voltage
   eco_trim: 18 gates back to their routed flavor
   clock_trim: trimmed: 13383 flops from 312.7 to 346.7 ps, skew 34.0 ps, 2 outside 313 to 347 ps
   eco: before repair, setup WNS -11.3 ps, hold WNS -13.8 ps
   eco: 320 new cells, 23 resized or moved, 685 nets to route again, 0 of them clock nets
   eco: 218 HB4xp67_ASAP7_75t_R
   eco_slew: round 1: 90 pins over the slew limit on 18 nets
   eco_slew: round 2: 6 pins over the slew limit on 2 nets: _043861_ _049973_
   eco_slew: round 3: 2 pins over the slew limit on 1 nets: _043861_
   eco_slew: no round left, the pins stand for sign-off to judge

The ECO routed no clock net again. Its first router start stopped once more on a pin
without access point (``net15463``) and recovered in a second start.

Project checks
--------------

.. code-block:: text

   clk      ss      13383    310.7    320.0    346.7     36.0     63.0       -78 to -34
   clk      tt      13383    243.8    256.3    281.5     37.7     43.5       -61 to -20
   clk      ff      13383    207.6    222.8    248.1     40.5     34.5       -51 to -12
   clock_report: FAIL clk ff: skew 40.5 ps over 40 ps, from u_return.outstanding[12][17]_reg/CLK to u_resume.resume_data[467]_reg/CLK
   power_ratios: PASS idle to full load, standard cells: 9.5% (max 15%)
   power_ratios: PASS quarter to full load, standard cells: 37.3% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 33.9% (max 40%)
   targets: PASS clock gating: 13402 of 13434 flops behind a gate (99.8%, at least 92%)
   targets: PASS slvt share: 8561 of 81782 standard cells (10.5%, at most 25%)
   scan_shift: PASS, 17 chains traced and flushed, all 13430 scan flops on them, 85782 bits compared
   four_state: PASS

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 552 s
        fail slew/func/SS: 2 pins over; worst wire19325/A 0.3565 ns (at most 0.32), _114559_/B2 0.3564 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst wire19325/A 0.3565 ns (at most 0.32), _114559_/B2 0.3564 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 559 s
   SIGNOFF FAIL sutlej_hbu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: failed: signoff clock-report

Every other group passed: setup +9.3 ps at SS and hold +1.2 ps at FF in both modes,
port registers 26.7 ps from the mean clock arrival, clock slew 43.5 ps at TT, IR drop
1.807%, DRC and LVS clean and no router marker. Hold at FF is 3.7 ps tighter than in
R16, on the paths from ``intake_data`` into the entry registers that the trim lifted.

Both pins load net ``_043861_``, which an ``AND4x2`` at (169.4, 54.8) um drives over
about 45 um to (141, 72) um. The ECO's slew rounds upsized what they could, and they
buffer far loads only on nets whose driver's edge is fast, which this one is not.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (release 1.0)
     - R19
   * - skew at the flops, SS / TT / FF (ps)
     - 63.4 / 52.2 / 46.7
     - 36.0 / 37.7 / 40.5
   * - insertion, SS / TT / FF (ps)
     - 360.9 / 290.5 / 254.2
     - 346.7 / 281.5 / 248.1
   * - quarter load, standard cells / with macros
     - 41.4% / 36.1%
     - 37.3% / 33.9%
   * - idle, standard cells
     - 11.7%
     - 9.5%
   * - standard cells at full / quarter / idle load (mW)
     - 20.757 / 8.598 / 2.424
     - 20.313 / 7.573 / 1.938
   * - tree above the gates (mW, every load)
     - 1.647
     - 1.208
   * - gates, full / quarter (mW)
     - 1.275 / 0.587
     - 0.903 / 0.386
   * - tree below the gates, full / quarter (mW)
     - 5.222 / 2.259
     - 5.612 / 1.989
   * - registers, full / quarter (mW)
     - 5.166 / 1.793
     - 5.110 / 1.683
   * - logic, full / quarter (mW)
     - 7.449 / 2.313
     - 7.482 / 2.306
   * - setup at SS, hold at FF (sign-off, ps)
     - +13.1, +4.9
     - +9.3, +1.2
   * - slew and capacitance
     - no pin over
     - 2 pins over the slew limit at SS
   * - ECO hold buffers
     - 148
     - 218
   * - standard cells, SLVT share
     - 81,951, 11.2%
     - 81,782, 10.5%
   * - utilization
     - 52.7%
     - 52.7%
   * - tree, global route, detailed route, ECO (s)
     - 297, 256, 2,158, 3,739
     - 441, 242, 2,135, 3,529
   * - whole run
     - 2 h 37 min
     - 2 h 35 min

What failed or went unchecked
-----------------------------

- Skew at FF is 0.5 ps over the limit. The trim judges SS alone, and its 34 ps window
  left 36.0 ps at SS after the ECO and 40.5 ps at FF.
- Two pins of one data net are over the slew limit at SS, which release 1.0 did not
  have, so this run is no release.
- Insertion at SS is within the limit but 6.7 ps over the plan's aim of 340 ps.
- The per-branch windows at global routing were not used (design review DR-20).
- R18 and R19 ran beside each other for their first hour, so their stage times are
  longer than a run alone would give.
