R18 First full run of the release 1.1 tree
==========================================

R18 ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``6ab7b9a`` with an empty build folder. The commit holds the dispatch gate
change (PW-1), the ``clk`` pin at the top of the east row, the short paths for the
deepest branches, the delay behind the gates, the first tree level in ``BUFx12f``,
the port registers 10 ps early, and the threshold-voltage trim on the extracted wires
before the ECO. Its tree stage gave the same rounds as R17's trial B with the
constraints read again before the enable checks.

Tree and global route
---------------------

.. code-block:: text

   cts: 12 of 193 loads above the gates within 30 ps of the latest sink (360.9 ps) moved up one level
   cts: round 1, clk latest 338.4 ps, target 338.4 ps
   cts: round 3, clk latest 347.0 ps, target 338.4 ps
   cts: 3 root gates with enable slack under 20 ps, worst 5.6 ps
   clock_trim: global route: 13383 flops from 309.6 to 365.8 ps, skew 56.2 ps
   clock_trim: ff: from 205.4 to 243.7 ps, skew 38.3 ps

Global routing left no overflow. Setup read +0.4 ps and hold -16.5 ps after its
repair, before the ECO.

Routed wires
------------

On the routed wires' extraction, before the trim, the flops on ``clk`` spread from
289.2 to 365.6 ps at SS (76.4 ps). The spread of the bulk was far smaller: 98% of the
flops lay between 295.8 and 329.2 ps. The latest 20 flops (``u_resume.resume_data``)
and the next 18 (``u_intake.entry0``) sat behind gate clones that legalisation had
left far from their one buffer, in the channels between the state banks:

.. code-block:: text

   u_resume.u_head_gate.u_icg_2/CLK   ICGx2     224.4 ps  (80, 190)
   clkdelay_1200/A                    BUFx16f   284.4 ps  (58, 190)   22.5 um from its gate
   clkbuf_416/A                       BUFx12f   326.2 ps  (81, 192)
   u_resume.resume_data[246]_reg/CLK  SDFHx1    365.6 ps  (82, 193)

The placement estimate had timed that ``ICGx2`` stage at about 20 ps. Three such gates
lay more than 20 um from their only buffer in the tree stage's database
(``u_dispatch.u_unit_gate.u_icg_7`` 30.8 um, ``u_intake.u_entry1_gate.u_icg_14``
22.8 um, ``u_resume.u_head_gate.u_icg_2`` 22.5 um).

The offsets from global-route to extracted arrivals by top-level branch
(``make clock-offsets``, midpoint arrivals at SS):

.. code-block:: text

   branch                    flops  routed max  extracted max  offset mean     min     max
   clkbuf_868                 3059       334.8          321.1         16.9    12.4    22.0
   clkbuf_869                 4386       358.3          365.6          3.1    -7.9    10.6
   clkbuf_870                  794       337.1          322.2         14.9    11.0    18.5
   clkbuf_871                 1191       329.7          322.3          8.0     3.2    11.1
   clkbuf_872                 3953       349.0          343.7          5.6     0.5    10.4

The latest flops sit on the branch with the smallest offset, as in R15.

Trim and ECO
------------

.. code-block:: text

   clock_trim: extracted: 13383 flops from 289.2 to 365.6 ps, skew 76.4 ps, 13285 outside 332 to 366 ps
   clock_trim: round 1, height 3, 76 cells slowed: 13383 flops from 319.3 to 365.6 ps, skew 46.3 ps
   eco_trim: 3445 cells slowed by threshold voltage
   eco_trim: 37 gates back to their routed flavor
   clock_trim: trimmed: 13383 flops from 319.3 to 365.6 ps, skew 46.3 ps, 382 outside 332 to 366 ps
   eco: before repair, setup WNS -2.8 ps, hold WNS -43.9 ps
   eco: 1622 new cells, 22 resized or moved, 3285 nets to route again, 0 of them clock nets
   eco: 1532 HB4xp67_ASAP7_75t_R

The trim could not close a window set by the outliers, and it lifted the bulk, the
port registers among it, by up to 30 ps, so the ECO needed 1,532 hold buffers against
148 in R16. The ECO routed no clock net again.

The run was stopped in the ECO's first slew round, once the cause was known, to give
the machine to R19. It has no sign-off verdict and no clock report or power check of
its own, and nothing in the README rests on it.

Fix
---

Commit ``328ae32`` moves a gate's only buffer beside the gate after every legalisation
of the balancing, wherever the two lie more than 8 um apart. Run R19 is the clean run
of that commit.
