R28: release 2.0's closing sign-off on the rebuilt tree
=======================================================

This run was ``make signoff`` on a clean checkout of commit 1eb545f on 8 threads. It rebuilt
release 2.0 to the merged GDS with the tree of R27, wrote the hand-off views and ran the whole
sign-off command on ``signoff/helmsman_r2.toml`` (57 minutes for the command), then the
project's checks.

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      5 of 5 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  crossings    20 of 20 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   29 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       19 of 23 items passed
    PASS  sdc          40 of 40 items passed
    PASS  constrained  33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN helmsman_r2 (not signed off): 27 passed; open: clocks, electrical, goals; not applicable: lock, frozen, levels, faults

Every check passed but three, whose items stand in ``signoff/pending``:

- The power goal: 37.943 mW against 35.1 mW.
- The clocks check: one DAC launch register's clock pin at 181.66 ps at the typical corner in
  every mode, against 150 ps.
- The electrical check: the bond pads' slew, the ``tool:`` row of every release.

The committed hand-off files equal the rebuilt ones (rebuilt, 5 of 5), and every recorded
figure repeats (record, 17 of 17), so the layout is R27's. DRC and LVS on the merged GDS, the
antennas, IR drop (0.24%, 2.8 mV at the workload), the gate-level runs (24 of 24), mutants and
coverage passed on it, none of which had run on the rebuilt tree before. The lock check was not applicable only because the
clean checkout had no lock folder beside it.

Project checks
--------------

After the command, make ran the project's checks (``make r2-checks``), and all passed on the
routed layout:

- Scan shift through every chain of the routed netlist (2,583, 2,583, 2,583 and 2,582 cycles).
- No control output unknown after reset, on the RTL and on the netlist.
- Spares (1.65%, 80 groups) and the decap share (93.8%).
- TopMetal2 spacing, the stricter antenna deck (no marker, 40 minutes) and the floorplan on the
  routed layout (16 of 16).
- Clock and data slew in every mode at both corners: worst clock pin 0.295 ns at the slow corner.

Each check's failure case failed as it should (``make r2-test-checks``), and the synthesized
netlist's proof against the RTL passed. The direct proof of the routed netlist against the RTL
then ended undecided (eqcheck exit 2, no relation found for the three lockup latches and the
clock gate copies), as in R25 and as ``r2_routed_proof`` in ``signoff/pending`` says, and make
stopped there with exit status 2 after 123 minutes.

The remaining steps then ran with ``make -k`` on the same checkout and layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - IR report at 1.00 and 1.25 times the workload
     - 0.247% and 0.309% on ``VDD``, 0.212% and 0.265% on ``VSS``; its failure case at 12 times
       fails as it should
   * - BIST on the routed netlist, slow-corner delays
     - passed (bench passed, 1,827 timing-check messages, all at synchronizers and crossings as
       in R19); its failure case with slower SRAM reads fails as it should
   * - Timing with the fill in the parasitics, every mode, both corners
     - worst +0.074 ns (hold, fast); setup in ``func`` at the slow corner +0.173 ns, 0.101 ns
       below the timing without fill
   * - Flow against sign-off, 100 worst paths, every mode, both corners
     - 0.0000 ns in setup and hold
   * - Seeded regression, seeds 1 to 20, releases 1.0 and 1.1
     - 240 of 240 runs passed for each; its failure cases fail as they should
   * - Window run, releases 1.0 and 1.1
     - passed for each; its failure case fails as it should
   * - Clock report, slow, func, shift and capture
     - insertion from the core root 3.050 ns at most, 2.898 ns mean; core skew 0.249 ns, as in
       R27

Every step of ``make signoff`` but the routed netlist's direct proof has therefore passed on this
layout, and the sign-off command's open items are the three above.
