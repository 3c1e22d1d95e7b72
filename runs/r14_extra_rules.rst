R14: DRC with the kit's extra rules on the final GDS
====================================================

The sign-off configuration runs the kit's DRC deck without its extra rules
(``decks.extra_rules = false``), as the command does at a release of over 10,000 cells. R04 had
last run them, on the first layout. This run takes the merged GDS of R12 (commit 4856f99, with
pads, bond pads, SRAMs, seal ring and fill) through the sign-off command's drc check with the
extra rules switched on in a copy of the configuration. ``make drc-extra`` writes that copy and
runs the check.

::

    PASS  drc          3 of 3 items passed, 3594 s
            note: not counted: 727 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table::
   :header-rows: 1

   * - Figure
     - R12, without the extra rules
     - R14, with them
   * - Rules run
     - 591
     - 863
   * - Counted markers
     - 0
     - 0
   * - Time on 8 threads
     - 36 minutes
     - 60 minutes

The longest of the six extra-rule parts took 55 minutes on one core. The markers that the
command leaves uncounted are the same in both runs. There are 727 where the kit's pad cells meet
their bond pads, and 230 ``NW.b1`` markers in the lowest 73 um of the 256x64 SRAM
``u_ring_ram1``. Both sets lie inside cells that the command takes as the kit's black boxes (the
SRAMs, pads, bond pads, corners and I/O fillers), which neither run checks inside.

The run above used a hand-made copy of the configuration. ``make drc-extra``, as committed in
34b806b, was then run on the same GDS and also passed (3 of 3 items, 863 rules, 67 minutes on a
machine shared with other runs).
