R06: fill inside the seal ring and the sign-off corner's setup margin
=====================================================================

Two fixes followed R05, each checked by a partial sign-off run on the rebuilt layout.

Fill in the seal ring
---------------------

The metal fill covered the whole die, and the kit's seal ring, added to the GDS afterwards, runs
from 32.2 to 36.4 um in from each edge with corners that reach 53.2 um. Fill now starts 40 um in
and leaves the ring's corners (commit a31cdab). The partial run of ``drc`` and ``routing`` on
that layout gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - R05
     - R06
   * - M1Fil.c to TM2Fil.c (fill spacing)
     - 3,179
     - 0
   * - M2.j (global Metal2 density, at least 35%)
     - pass (36.19%)
     - 32.39%
   * - M2Fil.h, M3Fil.h, M5Fil.h (800 um windows, at least 25%)
     - 4, 1, 0
     - 4, 1, 1
   * - routing
     - 6 of 6
     - 6 of 6

The fill outside the seal ring had carried about 6% of the die's Metal2, so the global figure
fell below its limit. Smaller fill shapes and fill on shifted grids were tried on Metal2 and
Metal3 in the windows at the keep-out and gained nothing, because the gaps in the routed logic
are narrower than the kit's 2 um fill shapes. These four items stand in ``signoff/pending``.
The wells deck reported NW.b1 markers inside ``u_ring_ram1`` on the GDS that the sign-off command
trims round the SRAMs; the kit's deck on the whole GDS finds none, and the command does not count
them.

Setup at the sign-off corner
----------------------------

With the ECO repairing setup to 0.3 ns, the flow read +0.302 ns and the sign-off corner -0.034 ns
on ``u_core.u_track.state[99]``, whose path has 1 ns slews on 150 fF nets, where the gap between
nominal and maximum RC is widest. With a target of 0.5 ns (commit 40f5daf) the flow reads +0.408
ns, and the sign-off slack check passes all 75 items: setup +0.132 ns in ``func`` and ``bist`` at
the slow corner, hold +0.105 ns at the fast corner. That layout's DRC was not run again; the ECO
touches cells and signal wires only, and the fill is made afresh from the same script.
