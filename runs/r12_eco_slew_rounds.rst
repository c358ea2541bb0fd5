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

R12: the ECO with its slew rounds, then sign-off
------------------------------------------------

R12 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in the checkout at
commit ``789e6ae``. Its build folder held R11's stages up to the detailed route,
whose inputs had not changed, so the run started at the ECO. Before sign-off
started, the checkout moved to ``3a45bcc``, which changes only
``signoff/pending`` and the back-end flow page, and then to later commits that
change only CI, the README and records. None of them is an input of a flow stage.
Routing and the ECO ran at 12 threads, the other stages at 4.

The first round of the ECO repaired as in R11 (24 far-load buffers on 15 nets, 45
repair buffers, 13 resized cells and 148 hold buffers; 454 nets routed again). Its
router stopped once more on the pin without access point of R11, and the second
start went 5,774, 818, 499, 93, 40, 8, 8 and 0 markers. The slew rounds then ran:

.. code-block:: text

   eco_slew: round 1: 36 pins over the slew limit on 4 nets: _046340_ net11073 net12482 net18796
   eco: place11073 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   eco: place12482 from BUFx5_ASAP7_75t_L to BUFx10_ASAP7_75t_L
   eco: wire20085 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: 4 new cells, 4 resized or moved, 18 nets to route again
   eco_slew: round 2: 27 pins over the slew limit on 2 nets: net11073 net12482
   eco: 2 nets with slow far loads, 3 buffers
   eco: 5 new cells, 0 resized or moved, 8 nets to route again
   eco_slew: round 3: no pin over the slew limit on the routed wires

The routes of the two rounds went 831, 154, 99, 6, 6, 0 and 480, 129, 36, 14, 6,
4, 4, 0 markers, each in one start, since the net of the stopped pin now loses its
wires at the start of every round. Note that the two nets whose drivers were
upsized in the first round lost their wires with the resize and came back from the
router with slower far loads than before (up to 0.394 ns at SS), so the second
round had to buffer them. The ECO took 7,690 s, with a CI run and a scratch
sign-off on the machine for part of it, and read setup +13.1 ps and hold +10.0 ps on
its own extraction.

The finish, GDS and views stages followed (extraction 122 s, each corner's views
about 145 s), and sign-off started. The machine was then shut down while sign-off
was still running, and its build folder, its log and its report were lost with it.
R12 therefore has **no verdict**. What the log had shown before that is only a
reading of a run that did not end: every group reported up to then had passed
(lock, size, structure, design, bench, placement, coverage, crossings, equiv,
gatesim, lvs, power, grid, parasitics, electrical with 13 of 13 items, corners,
slack with 42 of 42, rtl, macros, ir, drc and mutants), and clocks, routing, sdc,
constrained, exceptions, goals and record had not reported. None of these lines
counts as a sign-off result.

The project's checks ran on a copy of the same build before the shutdown:

.. code-block:: text

   floorplan checks       every check passed
   targets                utilization 52.7% (81,951 standard cells, 11,930 um2), PASS
                          clock gating 99.8% of flops (13,402 of 13,433), PASS
                          SLVT 11.2% of cells (9,186), PASS
   clock report           FAIL  clk at SS: insertion 297.5 / 330.7 / 360.9 ps (min / mean / max),
                                skew 63.4 ps, slew 56.0 ps
                                TT: 238.4 / 263.9 / 290.5 ps, skew 52.2 ps
                                FF: 207.5 / 228.8 / 254.2 ps, skew 46.7 ps
   scan shift             PASS  17 chains, 13,429 flops, 85,782 bits shifted

The power ratios and the four-state check had not ended. Run R13 repeats the whole
flow from an empty build folder.
