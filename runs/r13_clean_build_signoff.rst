R13 Clean build to sign-off with the ECO's slew rounds
======================================================

R12 ended without a verdict, because the machine was shut down while its sign-off
ran. R13 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in the checkout
at commit ``8958b5a`` with an empty build folder on a new machine: synthesis,
placement, the clock tree, routing, the ECO with its slew rounds, finishing, GDS,
views, sign-off and the project's checks. Commit ``10a80cd``, which changes only the
README, landed while the ECO ran. Routing and the ECO ran at 12 threads and the
other stages at 4. A scratch study of the clock tree ran beside it on two pinned
cores until the ECO.

Flow to the routed database
---------------------------

Every stage repeated R11's and R12's figures. The tree stage gave 127 root gate
clones and 3,247 clock cells, global routing had no overflow, and after its repair
the stage read setup +0.7 ps and hold -4.0 ps on placement and global-route
estimates. The detailed router went:

.. code-block:: text

   49389, 17440, 16713, 1667, 237, 56, 46, 45, 45, 0

The ECO repaired as in R12 (24 far-load buffers on 15 nets, 45 repair buffers, 13
resized cells, 148 hold buffers, 454 nets routed again). Its first router start
stopped again on the pin without access point of ``net16232``, and the second went
5,774, 818, 499, 93, 40, 8, 8 and 0 markers. The slew rounds then read and mended
the routed wires exactly as in R12:

.. code-block:: text

   eco_slew: round 1: 36 pins over the slew limit on 4 nets: _046340_ net11073 net12482 net18796
   eco_slew: round 1 upsized 4 drivers
   eco_slew: round 2: 27 pins over the slew limit on 2 nets: net11073 net12482
   eco: 2 nets with slow far loads, 3 buffers
   eco_slew: round 3: no pin over the slew limit on the routed wires

The two rounds routed in 831, 154, 99, 6, 6, 0 and 480, 129, 36, 14, 6, 4, 4, 0
markers. On its own extraction the ECO read setup +13.1 ps at SS and hold +10.0 ps
at FF, with 2,297 hold cells and 3,247 clock cells.

Sign-off
--------

Sign-off ran with every group in both modes at SS, TT and FF (2,798 s) and wrote its
figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 871 s
   PASS  slack        42 of 42 items passed, 875 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  clocks       16 of 16 items passed, 2230 s
   PASS  routing      6 of 6 items passed, 2798 s
   figures: ... cell_area_um2=11930 wire_length_um=1.0406e+06 power_mw=51.303 period_ns=1.25 setup_slack_ns=0.013094 hold_slack_ns=0.004887 ...
   SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.1 ps at SS and hold +4.9 ps. Sign-off's notes say what it could not
judge: the macros have typical timing views only and no layout (DRC and LVS take
them as their LEF pins), the DRC deck ran on 89 of the die's 441 windows, the kit
has no antenna rules and no LVS deck, and power comes from activity without cell
delays.

Project checks
--------------

The project's checks ran on a copy of the build folder while sign-off ran:

.. code-block:: text

   floorplan_check: all checks passed
   targets: PASS utilization: 52.7% of the 41225 um2 core (standard cells 11930, taps 179, macros 9632 um2)
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%)
   targets: PASS slvt share: 9186 of 81951 standard cells (11.2%, at most 25%)
   clk      ss      13382    297.5    330.7    360.9     63.4     56.0       -72 to -37
   clk      tt      13382    238.4    263.9    290.5     52.2     45.4       -55 to -25
   clk      ff      13382    207.5    228.8    254.2     46.7     40.8       -46 to -18
   CLOCK REPORT FAIL
   scan_shift: PASS, 17 chains traced and flushed, all 13429 scan flops on them, 85782 bits compared
   power_ratios: PASS idle to full load, standard cells: 11.7% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 41.4% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 36.1% (max 40%)
   four_state: PASS

Clock skew (63.4 ps against 40) and insertion at SS (360.9 ps against 350) and the
standard cells' quarter-load ratio stay open, as in R11. ``make signoff`` itself ran
the same checks after sign-off, with the same results, and ended with:

.. code-block:: text

   signoff: failed: clock-report power-ratios

Timing of the stages
--------------------

Synthesis 250 s, floorplan 24, grid 133, scan swap 4, global placement 460, scan
stitch 4, detailed placement 236, tree 614, global route 551, detailed route 5,301,
ECO 6,927 (three router sessions for the first pass and one for each slew round),
sign-off 2,798 s.
