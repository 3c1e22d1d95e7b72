R26: release 2.0's closing sign-off
====================================

This run was ``make signoff`` on a clean checkout of commit 08cadfd on 8 threads, with the
exception count recorded again after R25. Its layout equals R25's: the committed hand-off files
match the rebuilt ones, and every recorded figure repeats.

::

    OPEN  electrical   29 of 37 items passed
    OPEN  goals        5 of 6 items passed
            fail power_mw: 44.062 (at most 35.1)
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN helmsman_r2 (not signed off): 28 passed; open: electrical, goals; not applicable: lock, frozen, levels, faults

Every check of the sign-off command passed but two, whose items stand in ``signoff/pending``: the
power goal (44.06 mW against 35.1) and the bond pads' slew, the ``tool:`` row of releases 1.0 and
1.1, which also covers the slew misses that the project's check finds. The lock check was not
applicable only because the clean checkout had no lock folder beside it; ``signoff lock`` in the
working tree gives LOCK PASS.

After the command, make ran the project's checks: scan shift through every chain, no unknown
control output after reset, spares and decap, TopMetal2 spacing, the stricter antenna deck and the
floorplan on the routed layout passed, and the clock and data slew check failed as it did in R25
on the same layout (9 clock pins over 0.3 ns and one data pin at 0.790 ns at the slow corner), so
make stopped with exit status 2 after 92 minutes. The steps after it (the checks' failure cases, the proofs, the IR,
BIST, fill, clock, correlation, regression and window runs) did not run in R26. R25 ran each of
them with ``make -k`` on the same layout, and ``runs/r25_release_2_0_signoff.rst`` gives their
results: all passed but the direct proof of the routed netlist, which ended undecided.

.. list-table::
   :header-rows: 1

   * - Target of release 2.0
     - Required
     - Release 1.1 (R19)
     - Release 2.0
   * - Power at the workload, typical
     - at most 35.1 mW
     - 39.05 mW
     - 44.06 mW, open
   * - Standard cell area
     - at most 1,228,000 um2
     - 1,266,560 um2
     - 1,215,086 um2
   * - Hold cells
     - at most 2,000
     - 3,546
     - 879
   * - ``clk_core`` insertion from the core root, slow, every mode
     - at most 3.0 ns
     - 4.30 ns
     - 3.018 ns, open (mean 2.915 ns)
   * - The same from the pad
     - at most 5.5 ns
     - 6.76 ns
     - 3.476 ns
   * - ``clk_core`` global skew, slow
     - at most 0.275 ns
     - 0.275 ns
     - 0.187 ns
   * - Clock tree's own power (cells and nets)
     - reported
     - 11.40 mW
     - 16.45 mW

Releases 1.0 and 1.1 still rebuild as released. On a clean checkout of commit 9247bb0, ``make
gds`` rebuilt release 1.0's GDS in 6 minutes and ``make eco-gds`` release 1.1's, and each equals
the checksum in its committed manifest (``7ca26319...`` and ``8ba462dc...``). No file that their
builds read has changed since R19 but the Makefile, whose old ``signoff`` target is now
``signoff-releases-1`` with the same recipe. Their sign-off was not run again. The kit's extra DRC
rules (``make drc-extra``) were not run on release 2.0.
