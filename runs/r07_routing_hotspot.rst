R07 Routing hotspot of the slot fan-out
=======================================

Detailed routing of R05 and R06 stalled at about 41,000 violations. Global routing
had shown no overflow, and most of the markers lay in one area east of the lane map.
This run found what stands there and spread it, with the RTL unchanged.

Cause
-----

A map of 10 um tiles of the R06 placement shows that the hotspot is not denser in
cell area than the rest of the core, but it carries far more pins:

.. list-table::
   :header-rows: 1

   * - tiles
     - cell area over free area
     - pins per um2
     - router markers after two iterations
   * - hotspot, x 130 to 200 um, y 30 to 80 um
     - 43 to 50%
     - 19 to 21
     - 100 to 1,750 a tile
   * - logic west of the lane map
     - 44 to 72%
     - 12 to 18
     - 0 to 60 a tile

The hotspot holds 5,495 ``AO32x1``, ``OR4x1`` and ``AO221x1`` cells. Traced back to
registers, their inputs come from the R3 registers of return matching (``r3_row``,
``r3_codes``, ``r3_candidate``, ``r3_outstanding``), and forward they reach only
``slot_verdict``. They are the fan-out of 32 slot numbers to 256 slot entries, whose
wires cross each other. Global routing does not count pin access, so it routed this
area with room to spare on M2 and M3, while the detailed router could not reach the
pins. The markers there are mostly end-of-line keep-out, spacing and shorts on M2
to M4.

The padding of R05's last experiment had used ``set_placement_padding``, which only
the legaliser reads, so its placement map was the same as without padding, and so
was the marker count.

Attempts
--------

Each attempt started from the same scan-swapped database and ran the flow through
the tree and global routing at the flow's thread counts. The detailed router's
progress lines in its first iteration are compared, because one iteration takes 20
to 35 minutes.

.. list-table::
   :header-rows: 1

   * - attempt
     - hotspot pins per um2
     - setup WNS after the tree / at global route (ps)
     - router markers at 30%, 60%, 80% of iteration 0, and at its end
   * - none (R06)
     - 20 to 21
     - +5.5 / +8.3
     - 16,869, 32,412, 47,397, 69,441
   * - legaliser padding of the four AND-OR masters, 2 sites
     - 20 to 21
     - +5.5 / +1.1
     - 16,383 at 30%, then stopped
   * - routability-driven global placement
     - 9 to 10
     - +1.0 / not reached
     - global routing did not converge
   * - global placement padding, 1 site a side
     - 16 to 17
     - +2.8 / +1.6
     - 12,353, 23,860, 34,820, then stopped
   * - the same, and global routing derated in crowded tiles
     - 16 to 17
     - +2.8 / not reached
     - global routing did not converge
   * - global placement padding, 2 sites a side
     - about 14
     - -8.8 / +6.7
     - 11,041, 21,335, 31,363, 47,506

Routability-driven placement spread the hotspot most, but it also pushed cells away
from the lane map's pins, and global routing then overflowed around the macro (2,401
overflowing tiles after three rounds, against 148 without it) and had not converged
after 24 further rounds. Derating M2 to M4 in the 37 tiles above 15 pins per um2
made global routing overflow there too, which confirms that those tiles need more
room than the lower layers give, and it had not converged after 16 rounds.

Two sites of padding a side in global placement gave the lowest pin density and the
fewest markers, and global routing repaired its setup slack to +6.7 ps, so the flow
now pads every cell by two sites during global placement only.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47506.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3820      0    790      0    352      0     22      0      3      0      0
   Metal Spacing       38   1348      0   2378      0    431      0     28      0     15      0      0
   Short                0   4363    206   1377     39    650     28    141     13    114      0      5
   eolKeepOut           0  18924      0   2593      0   1779      0    144      0      9      0      0

Global routing of the padded placement had no overflow (33.4% of the derated
tracks used). Hold at FF was -88.6 ps (TNS -8,756 ps) at global route, left to the
hold ECO as before.

Detailed routing
----------------

``make route`` then ran to its end. The third iteration, the first with higher
marker costs, cleared nearly everything:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8 to 63
   * - violations
     - 47,506
     - 15,292
     - 13,903
     - 706
     - 69
     - 11
     - 1
   * - minutes
     - 33
     - 37
     - 24
     - 10
     - 2
     - under 1
     - under 1 each

The stage took 7,660 s with one or two other routing runs on the machine. The wires
are 1,055 mm long with 1.20 million vias, and no net breaks an antenna rule. One
marker is left, at a pin of candidate bank 0, which the 56 last iterations did not
move:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:cand_rdata\[64\] inst:u_state_store.u_cand_bank0.u_macro
       bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

The database of this run was taken into the flow's build folder and the later
stages continue from it. R06's routing had been stopped in its third iteration,
one short of the iteration that cleared R07's markers, so it is not known whether
R06 would have converged as well. The padding stays, because it cut the markers of
every iteration that both runs reached by a third or more.

Stages after routing on a dirty database
----------------------------------------

While the attempts ran, the stages after routing ran for the first time, on the
database of R05's stopped routing (two router iterations, about 41,000 markers), to
find their faults before a clean database exists. Each script ran with the flow's
environment at one or two threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - hold ECO
     - killed at 45 min
     - 2,606 clock nets named after their driver lost their parasitics, because a
       SPEF node of such a net reads as a pin of that instance. After renaming, hold
       before repair read -12.6 ps (TNS -976 ps) instead of -4.8 ps. The router then
       ran out of memory at 15 GB in its first iteration, with other runs on the
       machine.
   * - finish
     - 406 s
     - stopped on DPL-0050 until fillers of every threshold voltage were listed
   * - GDS
     - 61 s
     - the kit's cell layouts merged, the four fakeram types left empty
   * - views
     - 102 s, then 101, 130 and 127 s for SS, TT and FF
     - clock to ``dispatch_valid`` 500, 377 and 310 ps
   * - route picture
     - 11 s
     - failed on the fill-cell display control (GUI-0013) until it was renamed

``signoff run --only function,logic,timing,layout,project`` on that database, at one
core, was stopped after two hours in the function group. Of the checks that had
finished, these failed:

.. code-block:: text

   fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": dispatch_data[141], dispatch_data[142], reg_rdata[11], reg_rdata[13], reg_rdata[15] and 1 more
   fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": intake_data[669], intake_data[670], intake_data[671], reg_wdata[10], reg_wdata[11] and 21 more
   fail hold/shift/FF: -0.012564 ns (at least 0), u_intake.entry1[398]_reg/QN to u_state_store.g_state[3].u_state_bank.u_macro/wd_in[14]; 141 of 29249 endpoints miss, by 0.7802 ns in all

The constant and unread bits are those that the interface defines as zero,
reserved or unused, and the configuration now lists them with their reasons. The
electrical check failed slew on 2,022 pins at SS, worst on the ``SE`` pins of the
clock gate clones (192 pins on one scan enable net, 2.18 ns), which the tree stage
leaves unbuffered because the constraints hold ``scan_en`` at 0. The ECO now repairs
those nets. Setup passed at every corner. LVS found only the 282 shorts of the
unfinished routing, and DRC had finished 64 of its 89 windows after 50 minutes
at two cores.
