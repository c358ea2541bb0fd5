R22 and R23 Bin table mends, and quarter load with the bus as at full load
==========================================================================

Two faults in the bin table's decisions were mended in the RTL. The lookup hint,
which lets I1 write the state banks ahead of the bin compare, was the match of the
cycle before, made with the material that the skid head held then, so a ray that had
just reached an empty skid buffer after idle cycles was refused for one I1 whenever no
free bin was flagged. The held-slots close saw a full unit with nothing to resume from
the cycle in which resume merge picked the last ready slot until the count of held
slots dropped, and closed the oldest open bin one ray short. The locked testbench adds
the limits cases "hits with every bin in use" and "slots held while the last ready
rays are merged", and its quarter-load run keeps the bus valid in every cycle.

On the RTL before the mends the first case fails (``intakes 3 cycles apart``), and with
only the hint mended the second fails (``oldest open bin closed with 7 rays``). With
both mends all 11 bench runs pass.

R22: exact hint, stopped at global routing
------------------------------------------

R22 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
``156524d`` with an empty build folder. That commit made the hint exact: in the odd
cycle, binning matched the material that the head would hold in I1 (the arriving
ray's when the skid buffer was empty) against every bin that stays open.

.. code-block:: text

   synth: cells 75661                     (74,548 at release 1.1)
   cts: worst slack max 6.7               intake_valid to u_binning.next_match_q_reg, SS
   [INFO GRT-0102] Start extra iteration 34/100

The second compare added 1,113 cells beside the bin table. Its select from
``intake_valid`` ran through 32 compares to the hint flop with 6.7 ps to spare after
the tree, and global routing was still removing overflow after 34 extra iterations.
The run was stopped there. The hint only has to cover every ray that I1 accepts,
because a bank write without ``lookup_fire`` lands in the free slot that is offered,
and the match of the cycle before misses only when a material arrived at an empty skid
buffer in that cycle. Commit ``d68d7e4`` sets the hint on a registered flag of that
arrival instead, and ``lookup_accept`` decides. An assertion checks in every I1 that
an accepted candidate has the hint. Without the flag it fails in the limits run.

R23: clean run of the mends
---------------------------

R23 ran the same command in a fresh clone of ``63f5bb2`` (the RTL of ``d68d7e4``) with
an empty build folder, in 3 h 3 min, with CI running beside it for half an hour.

.. code-block:: text

   synth: cells 74824
   cts: 2 root gates with enable slack under 20 ps, worst 3.4 ps
   backend: global_route done in 347 s                (7 extra iterations, no overflow)
   clock_trim: trimmed: ss: 13384 flops from 297.1 to 330.0 ps, skew 32.9 ps
   eco: before repair, setup WNS 14.6 ps, hold WNS 3.7 ps
   eco: 135 HB4xp67_ASAP7_75t_R
   eco_slew: round 3: 26 pins over 93% of the slew limit, 13 of them over the limit, on 4 nets
   eco_slew: no round left, the pins stand for sign-off to judge
   clk      ss      13384    297.2    311.5    330.6     33.4     50.4       -67 to -33
   clk      tt      13384    234.3    247.0    264.8     30.5     38.8       -54 to -21
   clk      ff      13384    200.4    213.6    231.7     31.3     33.5       -47 to -15
   CLOCK REPORT PASS
   targets: PASS utilization: 52.6% of the 41225 um2 core
   targets: PASS slvt share: 9110 of 81519 standard cells (11.2%, at most 25%)
   scan_shift: PASS, 17 chains traced and flushed, all 13431 scan flops on them, 85782 bits compared
   power_ratios: PASS idle to full load, standard cells: 9.6% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 58.2% (max 40%)
   power_ratios: FAIL quarter to full load, standard cells and macros: 44.8% (max 40%)
   four_state: PASS
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 13 pins over; worst _115716_/B1 0.3689 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL sutlej_hbu (not signed off): 27 passed; failed: electrical

Setup is +17.7 ps at SS (``u_return.r3_valid_reg`` to a slot table flop), hold +4.8 ps
at SS and +3.1 ps at FF, both from ``intake_data`` into the intake entry registers. IR
drop is 1.81%, port registers lie 19.1 ps from the mean clock arrival, clock slew is
38.8 ps, and DRC, LVS and routing are clean. Mutants: 27 of 30 caught, 19 of 20 in
control logic. The new survivor, ``u_binning.match_any_q`` stuck at 1, only sets the
hint in every I1, so a refused ray's state is written into the free slot that is
offered, which nothing at the ports or registers shows.

The 13 slew pins load ``net11223`` (8 ``AO221``/``AO32`` select pins up to 368.9 ps)
and ``net11380`` (up to 325.8 ps). Neither was over the limit before the ECO's second
slew round, whose routing changed them, and the check after that round had no round
left (``ECO_SLEW_ROUNDS`` 2).

Quarter load with the bus as at full load
-----------------------------------------

.. code-block:: text

   power_ratios: run              window ns   cells mW  macros mW
   power_ratios: workload         2013-7013     19.896     18.429
   power_ratios: quarter           560-5560     11.574      5.598
   power_ratios: idle              310-4060      1.918      1.243

``make gate-power`` splits the standard cells by root gate. The two bus stages, with
their gates, the tree below them, their 1,024 data flops and the logic that they
drive across the block, draw 5.18 mW at full load and 5.19 mW at quarter load, 26% of
full load. The repeaters on the 200 um from the west stage to the east stage draw
2.2 mW of it, most of that charging the wire. The tree above the gates draws 1.16 mW
in every run.

For the standard cells to reach 40%, the quarter-load power would have to fall by
11.574 - 0.4 x 19.896 = 3.62 mW with the full load unchanged, or by 6.03 mW from
both, which is more than the whole bus draws. With the macros it would take 1.84 mW
less at quarter load alone, or 3.07 mW less in both runs, which would leave the bus
about the power of its wire. No change of this layout reaches either figure, so both
ratios are listed as misses.

R24: a third slew round on R23's routes
---------------------------------------

R24 ran ``make -o build/flow/route.odb signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``
at commit ``5b5b0c8`` (``ECO_SLEW_ROUNDS`` 3) in a copy of R23's build folder, so
the ECO restarted from R23's routed database and repeated R23's first two rounds.

.. code-block:: text

   eco_slew: round 3: 26 pins over 93% of the slew limit, 13 of them over the limit, on 4 nets
   eco: place11223/Y is slow, its 12 far loads are now behind a buffer beside it
   eco: place11380/Y drives 8 slow loads, now behind 1 buffers
   eco: eco_slew2_driver_219854/Y drives 7 slow loads, now behind 1 buffers
   eco_slew: round 4: 3 pins over 93% of the slew limit, 2 of them over the limit, on 1 nets
   backend: eco done in 5124 s
   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _111008_/B1 0.3293 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst _111008_/B1 0.3208 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL sutlej_hbu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: failed: signoff power-ratios

The third round closed ``net11223`` and ``net11380``. Two pins are left on
``eco_slew2_driver_2_net18565``, the net of a ``BUFx12f`` that the second round put
beside a slow driver, at 329.3 ps at SS (102.9%) and 320.8 ps at TT. The round put a
``BUFx4f`` among seven of its loads, which leaves the long wire on the driver, and no
round was left to upsize or move it. Setup is +16.8 ps and hold +4.6 ps at SS, hold +3.1 ps at FF.
Clock, power, scan and four-state checks gave R23's figures. The project's power check fails as in R23.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - figure
     - R21
     - R23
   * - skew SS / TT / FF (ps)
     - 34.6 / 32.1 / 33.6
     - 33.4 / 30.5 / 31.3
   * - insertion SS (ps)
     - 344.5
     - 330.6
   * - setup SS, hold SS, hold FF (ps)
     - +7.1, +1.0, +5.6
     - +17.7, +4.8, +3.1
   * - worst slew at SS, share of the limit
     - 92.4%
     - 115.3% (R24: 102.9%)
   * - quarter load, standard cells / with macros
     - 37.3% / 33.9% (bus valid in a quarter of the cycles)
     - 58.2% / 44.8% (bus as at full load)
   * - idle, standard cells
     - 9.6%
     - 9.6%
   * - standard cells, SLVT share
     - 81,926, 10.5%
     - 81,519, 11.2%

Not run: the release bars, since sign-off failed.
