Runs
====

One row a run that decided something. Times are at the slow corner (SS) for setup and
the fast corner (FF) for hold, in ``func``, with ideal clocks until a clock tree is
built. Area is the standard-cell, tap and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - synthesis, 64 and 32 bins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,204 (64 bins, synthesis)
     - :doc:`r01_first_synthesis`
   * - R02
     - detailed placement
     - -137.8
     - -591.7
     - -1.4
     - not run
     - not run
     - 20,491
     - :doc:`r02_first_placement`
   * - R03
     - detailed placement
     - +141.2
     - 0
     - -0.8
     - not run
     - not run
     - 20,593
     - :doc:`r03_placement_after_port_fixes`
   * - R04
     - clock trees, three versions
     - +53.5
     - 0
     - +9.2 after repair
     - not run
     - not run
     - 2,439 hold buffers (10,747 before)
     - :doc:`r04_clock_trees`
   * - R05
     - global routing; detailed routing stopped in its third iteration
     - +40.3
     - 0
     - -10.2 (TNS -299.4)
     - 0
     - about 41,500 router markers
     - 21,441 (52.0%)
     - :doc:`r05_first_routing`
   * - R06
     - clock trees, unit gates at the branch points; global routing
     - +8.3
     - 0
     - -69.3 (TNS -4,668)
     - 0
     - not run
     - 3,121 hold buffers
     - :doc:`r06_unit_gates_at_branch_points`
   * - R07
     - global placement padded by two sites; global routing; detailed routing
     - +6.7
     - 0
     - -88.6 (TNS -8,756)
     - 0
     - 1 router marker (47,506 after iteration 0, 69,441 in R06)
     - 3,402 hold buffers
     - :doc:`r07_routing_hotspot`
   * - R08
     - finishing, GDS, views and the first whole sign-off run, without the hold ECO
     - +13.7 (extracted, sign-off)
     - 0
     - -97.1 (524 endpoints)
     - 0
     - 1 router marker
     - 21,771 (52.8%)
     - :doc:`r08_first_signoff_pass`
   * - R09
     - new grid and tree, detailed routing, sign-off without the hold ECO (its router did not converge)
     - -15.8 (extracted, sign-off)
     - -16.2
     - -35.3 (341 endpoints)
     - 0 (34.9% of the derated tracks used)
     - 1 router marker (abutted candidate banks)
     - 21,686 (52.6%)
     - :doc:`r09_tree_grid_eco`
   * - R10
     - candidate-bank gap, layer adjustments against clock detours, hold ECO to a clean database, sign-off
     - +4.3 (extracted, sign-off)
     - 0
     - +5.9
     - 0 (31.6% of the derated tracks used)
     - 0 router markers
     - 21,748 (52.8%)
     - :doc:`r10_clock_detours_eco`
   * - R10b
     - R10's routed database with the ECO of via-resistance extraction, sign-off
     - +3.8 (extracted, sign-off)
     - 0
     - +6.4
     - 0
     - 0 router markers
     - 21,750 (52.8%)
     - :doc:`r10_clock_detours_eco`
   * - R10c
     - R10's routed database with the ECO that buffers slow far loads; sign-off's electrical and slack groups only
     - +4.8 (extracted, sign-off)
     - 0
     - +6.5
     - 0
     - 0 router markers
     - not read
     - :doc:`r10_clock_detours_eco`
   * - R11
     - ``make signoff`` from a fresh clone: tree with one leaf level below each root gate, ECO, sign-off and the project's checks
     - +12.7 (extracted, sign-off)
     - 0
     - +5.7
     - 0 (30.9% of the derated tracks used)
     - 0 router markers
     - 21,740 (52.7%)
     - :doc:`r11_one_command_signoff`
   * - R11b
     - R11's routed database with the ECO that routes each start in a new session; sign-off's electrical, slack and routing groups only
     - +12.7 (extracted, sign-off)
     - 0
     - +5.7
     - 0
     - 0 router markers
     - not read
     - :doc:`r11_one_command_signoff`
   * - R11c
     - R11b's ECO database with the slew rounds; sign-off's electrical, slack and routing groups only
     - +12.4 (extracted, sign-off)
     - 0
     - +5.0
     - 0
     - 0 router markers
     - not read
     - :doc:`r12_eco_slew_rounds`
   * - R12
     - R11's routed database, ECO with slew rounds, finish, GDS, views; sign-off cut off by a machine shutdown, no verdict
     - +13.1 (ECO's own extraction)
     - 0
     - +10.0 (ECO's own extraction)
     - 0
     - 0 router markers
     - 21,740 (52.7%)
     - :doc:`r12_eco_slew_rounds`
   * - R13
     - ``make signoff`` from an empty build folder with the ECO's slew rounds: SIGNOFF PASS; clock report and quarter-load ratio missed
     - +13.1 (extracted, sign-off)
     - 0
     - +4.9
     - 0 (30.9% of the derated tracks used)
     - 0 router markers
     - 21,741 (52.7%)
     - :doc:`r13_clean_build_signoff`
   * - R14
     - the same flow rebuilt on a new machine, with the power split and the hand-off checks: SIGNOFF PASS, R13's figures repeated; clock report and quarter-load ratio missed
     - +13.1 (extracted, sign-off)
     - 0
     - +4.9
     - 0 (30.9% of the derated tracks used)
     - 0 router markers
     - 21,741 (52.7%)
     - :doc:`r14_rebuild_handoff`
   * - R15
     - third clock tree attempt, balanced again on the global routes (``CLOCK_TRIM=1``), from R14's tree; routed with its ECO, not signed off: skew 49.6 ps and insertion 357.1 ps at SS
     - +15.2 (ECO's extraction)
     - 0
     - +9.8 (ECO's extraction)
     - 0
     - 0 router markers
     - 21,746 (52.7%)
     - :doc:`r15_clock_trim`
   * - R16
     - ``make signoff`` from a clean clone of ``c08fd9d`` with an empty build folder, in 2 h 37 min: SIGNOFF PASS, R13's figures repeated; clock report and quarter-load ratio missed
     - +13.1 (extracted, sign-off)
     - 0
     - +4.9
     - 0 (30.9% of the derated tracks used)
     - 0 router markers
     - 21,741 (52.7%)
     - :doc:`r16_clean_signoff`
   * - R17
     - measurement of R16's clock network (tree power by kind, gated power by root gate, root gate enable slack), and trials of the release 1.1 tree at global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r17_clock_network_measured`
   * - R18
     - ``make signoff`` from a clean clone of ``6ab7b9a``, stopped in the ECO: extracted skew 76.4 ps before the trim and 46.3 ps after it, set by gates that legalisation left far from their one buffer
     - -2.8 (ECO's extraction, before repair)
     - n/a
     - -43.9 (before repair)
     - 0
     - 0 router markers (routing)
     - n/a
     - :doc:`r18_release_tree_first_route`
   * - R19
     - ``make signoff`` from a clean clone of ``328ae32`` with an empty build folder, in 2 h 35 min: SIGNOFF FAIL on two slew pins of one data net; skew 36.0, 37.7 and 40.5 ps at SS, TT and FF, insertion 346.7 ps, quarter-load ratio 37.3%
     - +9.3 (extracted, sign-off)
     - 0
     - +1.2
     - 0
     - 0 router markers
     - 21,727 (52.7%)
     - :doc:`r19_release_tree_clean_run`
   * - R20a
     - trial of the skew and slew fixes on R19's tree, from global routing (``7acd5d0``): skew 34.8, 33.0 and 36.4 ps at SS, TT and FF; one pin at 322.0 ps against 320
     - +5.0 (extracted, sign-off)
     - 0
     - +9.9
     - 0
     - 0 router markers
     - n/a
     - :doc:`r20_skew_and_slew_trials`
   * - R20b
     - trial from the ECO on R20a's routes (``c79383c``): skew 35.4, 33.2 and 36.5 ps, no pin over a limit, worst slew 92.3% of the limit, quarter-load ratio 37.3%
     - +2.8 (extracted, sign-off)
     - 0
     - +10.0
     - 0
     - 0 router markers
     - n/a
     - :doc:`r20_skew_and_slew_trials`
   * - R21
     - ``make signoff`` from a clean clone of ``5a9796e`` with an empty build folder, in 2 h 21 min: SIGNOFF PASS and every project check passed, release bars passed (release 1.1); skew 34.6, 32.1 and 33.6 ps at SS, TT and FF, insertion 344.5 ps, worst slew 92.4% of the limit, quarter-load ratio 37.3%
     - +7.1 (extracted, sign-off)
     - 0
     - +5.6 (+1.0 at SS)
     - 0
     - 0 router markers
     - 21,758 (52.8%)
     - :doc:`r21_clean_run_skew_slew_fixes`
   * - R22
     - ``make signoff`` from a clean clone of ``156524d`` (exact lookup hint), stopped in global routing after 34 extra iterations to remove overflow; 1,113 more cells than release 1.1, the hint path +6.7 ps after the tree
     - +6.7 (tree)
     - 0
     - n/a
     - not converged
     - n/a
     - n/a
     - :doc:`r23_bin_table_mends`
   * - R23
     - ``make signoff`` from a clean clone of ``63f5bb2`` (both bin table mends) with an empty build folder, in 3 h 3 min: SIGNOFF FAIL on 13 slew pins of two nets at SS; skew 33.4, 30.5 and 31.3 ps, insertion 330.6 ps; quarter-load ratio 58.2% (standard cells) and 44.8% (with macros) with the bus as at full load
     - +17.7 (extracted, sign-off)
     - 0
     - +3.1 (+4.8 at SS)
     - 0
     - 0 router markers
     - 21,698 (52.6%)
     - :doc:`r23_bin_table_mends`
   * - R24
     - trial from R23's routed database at ``5b5b0c8`` (a third ECO slew round): two nets closed, 2 pins of ``eco_slew2_driver_2_net18565`` left over the slew limit at SS (329.3 ps) and 1 at TT; setup +16.8 ps and hold +4.6 ps at SS, the rest as R23
     - +16.8 (extracted, sign-off)
     - 0
     - +3.1 (+4.6 at SS)
     - 0
     - 0 router markers
     - 21,699 (52.6%)
     - :doc:`r23_bin_table_mends`
   * - R25t
     - trial on R24's ECO database at ``c74ce71`` with ``ECO_SLEW_ROUNDS`` 5: a fourth slew round put one ``BUFx4f`` among the three slow loads of ``eco_slew2_driver_2_net18565`` (254.9 um of wire over about 89 um of half perimeter), and the fifth reading found no pin over 93% of the limit; no sign-off
     - +14.2 (ECO extraction)
     - 0
     - +9.9 (ECO extraction)
     - 0
     - 0 router markers
     - n/a
     - :doc:`r25_fourth_slew_round`
   * - R25
     - ``make signoff`` from a clean clone of ``c3f17f4`` (up to five ECO slew rounds) with an empty build folder, in 3 h 45 min: SIGNOFF PASS (28 passed); four slew rounds, worst slew 92.5% of the limit; skew 34.0, 32.1 and 33.0 ps; quarter-load ratios 58.2% and 44.8% missed as in R23
     - +13.0 (extracted, sign-off)
     - 0
     - +4.8 (+8.1 at SS)
     - 0
     - 0 router markers
     - 21,703 (52.6%)
     - :doc:`r25_fourth_slew_round`
