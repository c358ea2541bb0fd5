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

Global routing of the padded placement had no overflow. Hold at FF was -88.6 ps
(TNS -8,756 ps) at global route, left to the hold ECO as before.
