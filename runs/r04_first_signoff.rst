R04: the first whole sign-off run on the routed chip
====================================================

The first layout through every stage (clock trees, per-mode hold repair, routing, ECO, spares,
decap, fill, merge and seal ring) was run through the whole sign-off command, with the RTL of commit 13485ea and
the flow of commit 078ed1b. The run took 52 minutes on eight cores, the decks 52 of them with the
extra rules.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed or stopped
   * - function
     - design, bench (14 of 14), coverage (3 of 3)
     - gatesim (netlist unreadable)
   * - logic
     - size
     - rtl, structure, crossings, equiv (netlist unreadable)
   * - timing
     - slack (75 of 75), electrical (37 of 37), clocks, corners, constrained, exceptions
     - parasitics; sdc open (capture period)
   * - layout
     - placement, macros, grid, antenna
     - routing (top layer), power and ir (netlist unreadable)
   * - decks
     - lvs (26 of 26)
     - drc (3 of 12)

Routed slack at the slow corner with extracted parasitics was +0.075 ns for setup in ``func`` and
``bist``, and hold +0.068 ns at the fast corner in every mode, with a clock latency of 4.87 ns, a
skew of 0.88 ns and a clock slew of 55 ps.

Three causes stopped the rest:

- The spare groups' tie nets had the names of their tie cells. The reader of the final netlist
  refused the second name, so every check that reads that netlist stopped, and 400 tie nets
  had no parasitics. The nets now carry ``_net_`` in their names (commit 7691d97). A partial run
  on the rebuilt layout then passed structure, equiv, crossings, parasitics and rtl (47 of
  33,464 compare points rest on 20,000 random cycles, all in the tracking multiplier).
- The 38 signal ports sat on the bond pads' TopMetal2, above the Metal5 limit for signals. They
  now sit on each pad cell's own Metal5 pin where it meets its bond pad (commit d5131d2).
- Metal fill reached into the seal ring's margin at the die's edge: 3,179 fill-spacing markers
  on Metal1 to TopMetal2 (M2Fil.c 471, M3Fil.c 467, M4Fil.c 471, TM1Fil.c 677, TM2Fil.c 506 and
  fewer on Metal1 and Metal5). Four 800 um windows have under 25% of Metal2 and one under 25% of
  Metal3, each holding the empty keep-out. The kit's bond pad against its pad cell gives Pad.fR
  markers, which the sign-off command notes and does not count.

The mutant check still carried a pending row that nothing failed under after the bench's new
checks, and ``runs/signoff.csv`` did not exist yet. Both are mended for R05.
