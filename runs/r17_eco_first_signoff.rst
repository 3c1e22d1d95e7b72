R17: first sign-off of the frame adjustment ECO
===============================================

This run took release 1.1's first ECO layout through the whole sign-off command with its own
configuration, ``signoff/helmsman_eco1.toml``, on the build folder of R16's layout. The layout was
made by ``flow/eco1.tcl`` at commit 63414ca on release 1.0's filled database, and the patched RTL was
that of commit 1ca0171. The bench was release 1.0's, since the bench patch was not yet written, so
the run showed the patched RTL against 1.0's bench and the ECO layout against every other check.

ECO
---

The script found the four decode nets that the change reads by their function in 1.0's netlist
(``write_status``, the read decodes of ``STATUS`` and ``IRQ_EN``, and the read load enable), took
15 spare cells and rerouted 47 touched nets. The router reported no violation and no antenna.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, moved, resized, removed
     - 0, 0, 0, 0 (sign-off's frozen check)
   * - Nets rerouted
     - 54 (sign-off's count, the 47 touched nets and 7 that the router moved)
   * - Spare cells used
     - 2 flops (groups 32 and 33) and 13 gates (groups 32, 33, 42, 51 and 52)
   * - Spare cells left
     - 1,090 of 68,554 instances (1.59%), 80 groups, every square covered
   * - Scan chains
     - 2,583, 2,582, 2,583, 2,583 flops

The first placement of the read path's last two gates chose group 42, 200 um from
``read_data[11]``. Release 1.0's read path already ends close to the period, and the weak
``a21oi_1`` driving 200 um of wire left +0.114 ns at the flow's timer. Taking those two cells
beside the register, from group 51, gave +1.268 ns through the ECO's nets, and the flow's worst
setup stayed at release 1.0's +0.389 ns.

Verdict
-------

::

    SIGNOFF FAIL helmsman_eco1 (not signed off): 30 passed; failed: record; open: electrical; not applicable: levels, faults

The record check failed because ``runs/signoff.csv`` had no row for ``helmsman_eco1``. The
electrical check is open on the same bond-pad slew as release 1.0, which now has its own
``tool:`` row for this configuration. Every other check passed:

- frozen 12 of 12 (ports, placement, base layers, pins, outline, clock tree with the two spare
  flops excepted, and TopMetal1, TopMetal2 and their vias unchanged)
- equiv 6 of 6 against the patched RTL synthesized again, and rtl 7 of 7
- slack 75 of 75, setup +0.543 ns and hold +0.099 ns, as in R16
- DRC 3 of 3, LVS 26 of 26, routing 6 of 6, antenna, grid, IR drop 0.225% on ``VDD``
- power 39.05 mW (R16: 39.03 mW)
- bench 17 of 17, gatesim 24 of 24, coverage lines 98.4% and branches 96.1%
- mutants 28 of 30 and 16 of 20, with release 1.0's six survivors (12, 22, 91, 94, 107, 110,
  numbered 106 and 109 on release 1.0)

The sign-off command took 47 minutes.

Slew on the ECO's nets
----------------------

The electrical check's slew items failed as in release 1.0, and the ``tool:`` row covers every
slew item of a mode and corner, so the verdict did not show that 9 of the 27 pins over the limit
at the slow corner were the ECO's own. The pin list in the check's ``max_slew.rpt`` gave them:

::

    spare_32_11/Q                           0.750000    1.397658   -0.647658 (VIOLATED)
    u_core.u_filter.u_tx_nco.carr_steer_local[10]$_DFF_PN0_/SCD    0.750000    1.398067   -0.648067 (VIOLATED)
    spare_52_7/A1                           0.750000    1.402249   -0.652249 (VIOLATED)
    spare_33_12/Q                           0.750000    0.868877   -0.118877 (VIOLATED)

The two spare flops have the weakest drive, and the flag's loads lie up to 450 um away, its scan
neighbour 291 um away. The fix takes the spare ``buf_4`` of each flop's own group (``spare_32_6``
and ``spare_33_6``): the flop drives its near loads and the buffer the far ones. With 17 spare
cells used and 50 nets touched, the flow's timer shows no slew miss on the ECO's pins, +1.257 ns
setup and +0.194 ns hold through its nets, and 1,088 spare cells stay tied (1.59%). The project's
own slew check, which stands in for the row, reads every pin and would have failed on the first
layout as well.

R18 then ran the checks that give the main figures (bench, size, slack, power, constraints,
routing and placement) on the same layout with the patched bench, with ``--record``, and wrote
the 15 rows of ``helmsman_eco1`` in ``runs/signoff.csv``. Every figure equals R17's, and setup,
hold and the areas equal release 1.0's rows. The bench passed 17 of 17 items.
