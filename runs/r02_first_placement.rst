R02: the flow through placement on the trial outline
====================================================

The flow was first taken through placement on a trial core of 1,663.2 um, with the RTL at 48
lags (50,254 cells, 11,516 registers). Each line below is a run that decided something.

Pad supplies
------------

The grid tool's connection to pads drew no strap: it takes only pad pins that touch the pad's
core-facing edge, and the kit's supply pads stop theirs 2 to 40 um short of it. The power-grid
check kept five VDD and five VSS pads cut off. ``flow/supply_pads.tcl`` now draws each supply
pad's strap to the core ring. Reading the flow platform's pad view later joined the ring by
abutment, and all four supply nets pass the grid check.

Constraints before the tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - First placement
     - ``rst_n`` bound to two periods
     - Setup repair at placement
   * - func WNS / TNS (ns)
     - -1.782 / -38.3
     - -0.807 / -0.95
     - +0.535 / 0
   * - shift WNS (ns)
     - -2.380
     - +9.79
     - +9.69

Synthesis had folded each reset synchronizer's test bypass into ``rst_n`` AND the synchronized
release, so ``rst_n`` reached reset pins directly at 7.3 ns. The bound of two core periods
covered it at first. R03 removes the cause with a reset multiplexer wrapper. The remaining path,
``u_track.track_done`` to the message loader, had 0.9 ns slews from weak drivers on long wires,
which setup repair at placement mended.

The DAC data leave through an output multiplexer that ``clk_sample`` selects, so the clock is
the data there. Before the tree, ``clk_dac`` is given the latency of the same route (7.45 ns), so
that its setup check is fair. Hold at the DAC pads reads about -6.1 ns until the tree is built.

Congestion and equivalence
--------------------------

Global route on the placed design showed 1,249 gcell edges over the adjusted capacity and none
over the raw capacity. The hot spots are the west mouths and east ends of the SRAM channels.
Equivalence of the placed netlist, with scan flops and lockup latches, against the RTL passed in
9 s with ``scan_en`` held at 0. Utilization was 63.7%: the trial core was too small (R03).
