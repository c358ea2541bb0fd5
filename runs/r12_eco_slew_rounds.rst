R12 ECO slew rounds on the routed wires
=======================================

R11 failed sign-off only on slew: 94 pins at SS on six nets that the ECO had
removed and that the router had given wires 38 to 123 um longer than before. The
ECO repaired slew on the wires from before it and did not read them again. Since
commit ``e7f1b21`` the ECO extracts its wires after each detailed route, and
``flow/eco_slew.tcl`` repairs what is over the limit in up to two further rounds
(``ECO_SLEW_ROUNDS``). Commit ``789e6ae`` adds the upsizing of a slow net's driver
to each round. The rounds were first tried on R11b's ECO database (run R11c), and
run R12 then rebuilt the ECO from R11's routed database with them and went through
sign-off.

R11c: the rounds on R11b's ECO database
---------------------------------------

R11c ran in a scratch copy. A first round (the script of ``e7f1b21``) read the ECO's
extracted wires, buffered far loads and repaired design rules:

.. code-block:: text

   eco_slew: round 1: 92 pins over the slew limit on 6 nets: _056935_ net11657 net12030 net12370 net18796 net9749
   eco: 2 nets with slow far loads, 3 buffers
   [INFO RSZ-0034] Found 5 slew violations.
   eco: 5 new cells, 1 resized or moved, 12 nets to route again

The detailed route went 658, 90, 33, 4, 4 and 0 markers. The next reading found
5 pins left, all at the loads of ``net18796``:

.. code-block:: text

   eco_slew: round 2: 5 pins over the slew limit on 1 nets: net18796
   _114251_/B1                           304.0  368.4  -64.4 (VIOLATED)
   [INFO RSZ-0034] Found 2 slew violations.
   eco: 0 new cells, 0 resized or moved, 0 nets to route again

``net18796`` is driven by a ``BUFx2`` that repair had inserted in the ECO. Its six
loads lie within 67.8 um of half perimeter, and the router gave it 209.0 um of
wire. ``repair_design`` found the violation but judged the net by its own wire
estimate, and changed nothing. With the upsizing of ``789e6ae`` a further round
swapped the driver:

.. code-block:: text

   eco: wire20085 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: 0 new cells, 1 resized or moved, 2 nets to route again
   eco_slew: round 2: no pin over the slew limit on the routed wires

The router went 60, 2, 2, 2 and 0 markers. After finishing and GDS,
``signoff run -j 4 --only electrical,slack,routing`` on that design (a partial run,
no sign-off) gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 790 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:electrical: remove the row
   PASS  slack        42 of 42 items passed, 792 s
   PASS  routing      6 of 6 items passed, 1609 s
   figures: wire_length_um=1.0406e+06 period_ns=1.25 setup_slack_ns=0.012386 hold_slack_ns=0.004956

Every slew, capacitance and fanout item passed, and only the pending row, now
stale, failed. Commit ``3a45bcc`` removes it. Setup read +12.4 ps and hold +5.0 ps,
against +12.7 and +5.7 ps in R11.
