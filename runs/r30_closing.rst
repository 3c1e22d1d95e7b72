R30: release 2.0's closing sign-off after the clock ECO
=======================================================

This run was ``make signoff`` on a clean checkout of commit dc17345 on 8 threads, with the
lock folder copied beside the checkout so that the lock check could compare. It rebuilt
release 2.0 to the merged GDS with the ECO stage of R29, wrote the hand-off views, ran the whole
sign-off command on ``signoff/helmsman_r2.toml`` (51 minutes for the command) and then every
project check, report and bench run in one pass. It took 167 minutes and ended with exit
status 2 on the routed netlist's direct proof, the listed ``r2_routed_proof``, which now runs
last.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    20 of 20 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    3 of 3 items passed
    OPEN  electrical   29 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  grid         11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       23 of 23 items passed
    PASS  sdc          40 of 40 items passed
    PASS  constrained  33 of 33 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed
            fail power_mw: 37.902 (at most 35.1)
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN helmsman_r2 (not signed off): 29 passed; open: electrical, goals; not applicable: frozen, levels, faults

Every check passed but two, whose items stand in ``signoff/pending``. They are the power goal
(37.902 mW against 35.1 mW) and the electrical check's slew at the 18 output bond pads, the
``tool:`` row of every release. The clocks check, open in R28, passes. The lock check passed
with the lock folder beside the checkout. The committed hand-off files equal the rebuilt ones,
and every recorded figure repeats, so the layout is R29's (GDS checksum 093564f3...).

Project checks and reports
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan shift through every chain of the routed netlist
     - 2,583, 2,583, 2,583 and 2,582 cycles, every chain shifts
   * - No control output unknown after reset
     - passed on the RTL and on the netlist
   * - Spares and decap share
     - 1.65%, 80 groups, every square; decap 93.7%
   * - TopMetal2 spacing, floorplan on the routed layout
     - passed, 16 of 16
   * - Stricter antenna deck
     - no marker (47 minutes)
   * - Clock and data slew, every mode, both corners
     - worst clock pin 0.289 ns slow and 0.185 ns fast, at ``sample_tap_east_clk_l1_3/A``
   * - Failure cases of the checks
     - each refused its bad case
   * - Proof of the synthesized netlist against the RTL
     - passed
   * - IR report at 1.00 and 1.25 times the workload
     - 0.234% and 0.293% on ``VDD``, 0.199% and 0.249% on ``VSS``; 12 times fails as it should
   * - BIST on the routed netlist, slow-corner delays
     - passed, 1,844 timing-check messages at synchronizers and crossings; slower SRAM reads
       fail as they should
   * - Timing with the fill in the parasitics, every mode, both corners
     - worst +0.071 ns (hold, fast); setup in ``func`` at the slow corner +0.085 ns, 0.112 ns
       below the timing without fill
   * - Clock report, slow, ``func``, ``shift`` and ``capture``
     - insertion from the core root 2.986 ns at most, 2.860 ns mean; core skew 0.237 ns; sample
       domain under test 2.948 ns at most; SPI domain 2.881 ns at most
   * - Hold cells by class, ``capture``, fast
     - 1,209, of which 779 at SRAM inputs, 228 on crossings and 16 on scan hops
   * - Flow against sign-off, 100 worst paths, every mode, both corners
     - 0.0000 ns in setup and hold
   * - Seeded regression, seeds 1 to 20, releases 1.0 and 1.1
     - 240 of 240 runs passed for each; its failure cases fail as they should
   * - Window run, releases 1.0 and 1.1
     - passed for each; its failure case fails as it should
   * - Direct proof of the routed netlist against the RTL
     - undecided (eqcheck exit 2): no relation found for the three lockup latches and the clock
       gate copies, as in R25 and R28

The sign-off DRC with the kit's extra rules (``make r2-drc-extra``) ran once on the same layout
in the main tree, outside this run, and passed 3 of 3 in 69 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R30
   * - Sign-off verdict
     - OPEN: clocks, electrical, goals
     - OPEN: electrical, goals
   * - Power at the workload, typical
     - 37.943 mW
     - 37.902 mW
   * - ``clk_core`` insertion from the core root, max
     - 3.050 ns
     - 2.986 ns
   * - Clock slew at the typical corner
     - 181.66 ps at one pin
     - every pin within 150 ps
   * - Setup and hold (sign-off)
     - +0.408 and +0.094 ns
     - +0.385 and +0.087 ns
   * - Hold cells
     - 905
     - 1,209
   * - Timing with the fill, worst
     - +0.074 ns
     - +0.071 ns
   * - IR drop at the workload (sign-off)
     - 0.24%
     - 0.24%

Not run
-------

- ``make signoff-releases-1``. ``git diff 266dd66`` on the files that the builds of releases 1.0
  and 1.1 read shows only the Makefile, whose changes add release 2.0's targets, and
  ``signoff/pending``, whose three bond-pad rows now note the retry of R29. Their GDS was
  rebuilt instead on a clean checkout of commit 6de2d99 (``make gds`` and ``make eco-gds`` on 8
  threads, 8 and 5 minutes), and both equal the checksums in their committed manifests
  (``7ca26319...`` and ``8ba462dc...``). Their sign-off was not run again.
- The electrical check of releases 1.0 and 1.1 ran again in R29 with signoff 1.6d on their
  layouts in the main tree, and still judges the 18 output bond pads.
