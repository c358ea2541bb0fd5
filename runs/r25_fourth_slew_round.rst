R25 A fourth ECO slew round, and a clean run with it
====================================================

R24 left two pins over the slew limit at SS on ``eco_slew2_driver_2_net18565``,
after the third of three ECO slew rounds. This record reads that net, tries a fourth
round on R24's ECO database (trial R25t), and then makes a clean run with up to five
rounds (run R25).

The net that R24 left
---------------------

The net is driven by ``eco_slew2_driver_2`` (``BUFx12f``, at 188.4, 41.4 um), which
the second round put beside ``place11239``. R24's final database and sign-off's SS
extraction give:

.. code-block:: text

   load   eco_slew3_219866/A   BUFx4f_ASAP7_75t_L    (145.8, 81.1)  slew 309.9
   load   _111330_/A3          AO32x1_ASAP7_75t_R    (172.4, 35.2)  slew 138.9
   load   _111171_/B1          AO221x1_ASAP7_75t_R   (164.1, 35.2)  slew 176.7
   load   _111008_/B1          AO221x1_ASAP7_75t_R   (149.8, 46.6)  slew 329.3
   load   _110925_/A2          AO221x1_ASAP7_75t_SL  (150.9, 53.3)  slew 328.4
   load   _110908_/B1          AO221x1_ASAP7_75t_R   (151.9, 35.5)  slew 196.0
   DRV    eco_slew2_driver_219854/Y  BUFx12f_ASAP7_75t_L  (188.4, 41.4)  slew 31.4

The driver's own edge is 31.4 ps, so the slow pins come from the wire alone. The
pins span about 89 um of half perimeter, and the router gave the net 254.9 um of
wire (M2 11.6, M3 15.1, M4 27.4, M5 56.0, M6 69.0, M7 75.9 um), 6.76 kOhm and 51.8 fF
in all. The third round had moved seven loads behind ``eco_slew3_2`` at their centre
(145.8, 81.1), so the net routed again had to reach 40 um further north, and the two
loads between, which were under 93% of the limit before, came back over it. A
stronger driver would not help; a buffer among the slow loads does, since it takes
them off the long wire.

R25t: a fourth round on R24's ECO database
------------------------------------------

R25t ran ``flow/eco_slew.tcl`` as round 4, then ``flow/eco_route.tcl`` and round 5, at
12 threads, in a scratch copy of R24's ``eco.odb`` and ``eco/eco.spef``, with the
scripts of ``c74ce71`` and ``ECO_SLEW_ROUNDS`` 5.

.. code-block:: text

   eco_slew: round 4: 3 pins over 93% of the slew limit, 2 of them over the limit, on 1 nets: eco_slew2_driver_2_net18565
   eco: eco_slew2_driver_219854/Y drives 3 slow loads, now behind 1 buffers
   eco: 1 new cells, 0 resized or moved, 2 nets to route again, 0 of them clock nets
   [INFO DRT-0199]   Number of violations = 86.     (then 16, 7 and 0)
   worst slack max 14.2
   worst slack min 9.9
   eco_slew: round 5: no pin over 93% of the slew limit on the routed wires

The new ``BUFx4f`` (``eco_slew4_1``, at 149.1, 60.6) took the three slow loads, and
the driver's net reads 146.0 ps at its slowest pin on the ECO's extraction. Setup and
hold above are the ECO's own extraction in its session of SS and FF; sign-off did
not run on R25t. Commit ``c3f17f4`` sets ``ECO_SLEW_ROUNDS`` to 5 (a round runs only
while a pin is over 93% of the limit, so rounds past the last needed one cost nothing),
and R25 checks it from a clean clone.

R25: clean run with up to five slew rounds
------------------------------------------

R25 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
``c3f17f4`` with an empty build folder, pinned to 14 cores, in 3 h 45 min. Before
sign-off started, the checkout moved to ``c957fce``, which changes only
``signoff/pending`` (the slew row taken out) and this record; neither is an input of
a flow stage.

.. code-block:: text

   cts: 2 root gates with enable slack under 20 ps, worst 3.4 ps
   clock_trim: global route: ss: 13384 flops from 311.6 to 346.6 ps, skew 35.0 ps
   backend: route done in 2445 s
   eco: before repair, setup WNS 14.2 ps, hold WNS 0.0 ps
   eco: 251 new cells, 0 resized or moved, 493 nets to route again, 0 of them clock nets
   eco: 177 HB4xp67_ASAP7_75t_R
   eco_slew: round 1: 88 pins over 93% of the slew limit, 56 of them over the limit, on 11 nets
   eco_slew: round 2: 48 pins over 93% of the slew limit, 26 of them over the limit, on 8 nets
   eco_slew: round 3: 23 pins over 93% of the slew limit, 14 of them over the limit, on 3 nets
   eco_slew: round 4: 4 pins over 93% of the slew limit, 4 of them over the limit, on 1 nets: eco_slew3_driver_3_net18616
   eco: eco_slew3_driver_319905/Y drives 4 slow loads, now behind 1 buffers
   eco_slew: round 5: no pin over 93% of the slew limit on the routed wires
   backend: eco done in 6619 s
   clk      ss      13384    296.1    310.4    330.1     34.0     51.3       -67 to -35
   clk      tt      13384    233.4    246.0    265.5     32.1     38.8       -54 to -23
   clk      ff      13384    199.7    212.6    232.7     33.0     33.4       -47 to -16
   targets: 81563 standard cells, 13435 flops
   power_ratios: FAIL quarter to full load, standard cells: 58.2% (max 40%)
   power_ratios: FAIL quarter to full load, standard cells and macros: 44.8% (max 40%)
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, and 19 of 20 in control)
   SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: failed:  power-ratios

The run did not repeat R23. Synthesis and global placement gave the same databases,
but detailed placement mirrored 27,115 cells against R23's 27,116, and every later
stage differed from there: the ECO found hold at 0.0 ps before repair (R23: 3.7 ps),
added 177 hold buffers (R23: 135) and met other slow nets. Its fourth round ended as
R25t's did, with one ``BUFx4f`` among the slow loads of a buffer that an earlier
round had put in.

Setup is +13.0 ps at SS (``u_return.r3_valid_reg`` to
``u_return.slot_verdict[280]_reg``); hold is +8.1 ps at SS, +9.1 at TT and +4.8 at FF
(``verdict_data[40]`` to ``u_return.entry0[39]_reg``). The worst slew at SS is
296.0 ps on ``_109064_/B1``, 92.5% of the limit. IR drop is 1.81% on VSS and 1.64% on
VDD, port registers lie 19.3 ps from the mean clock arrival, clock slew is 38.8 ps,
and utilization is 52.6%. The quarter-load ratios miss as in R23 and stay listed.

Not run: the release bars.
