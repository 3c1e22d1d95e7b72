R32: release 2.1's closing sign-off
===================================

This run was ``make signoff`` on a clean checkout of commit 2e67c51 on 8 threads, with the lock
folder copied beside the checkout so that the lock check could compare. It rebuilt release 2.1
from its RTL to the merged GDS, wrote the hand-off views, ran the whole sign-off command on
``signoff/helmsman_r2.toml`` (72 minutes for the command) and then every project check, report
and bench run in one pass. The layout took 25 minutes and repeats R31's. The run took 192 minutes and ended with exit
status 2: the floorplan check on the routed layout and its failure case stopped with an error,
and the routed netlist's direct proof ended undecided, the listed ``r2_routed_proof``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   29 of 37 items passed
            fail slew/func/slow_1p08V_125C: 18 pins over; worst IO_BOND_u_pad_dac_data8/pad 1.563 ns (at most 0.75)
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  bench        17 of 17 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       23 of 23 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed
            fail power_mw: 38.346 (at most 35.1)
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN helmsman_r2 (not signed off): 29 passed; open: electrical, goals; not applicable: frozen, levels, faults

Every check passed but two, whose items stand in ``signoff/pending``: the power goal (38.346 mW
against 35.1 mW) and the electrical check's slew at the 18 output bond pads, the ``tool:`` row of
every release, which fails the same pins at the slow and typical corners in every mode. The lock
check passed with the lock folder beside the checkout. The committed hand-off files equal the
rebuilt ones, and every recorded figure repeats, so the layout is R31's. The bench's twelve runs
took 74 s in Verilator. The mutants check caught 27 of 30 (all modules) and 17 of 20 (control),
with survivors in the tracking multiplier's ``out_valid``, the wipe-off's ``smp_integrate`` and
the steering's ``adjust_end``, all three R11's, and one in the time base's new start logic
(``align_now`` with ``running || start`` stuck at 1). No bench run had written ``pps_align``
without ``enable``. Commit 46b38aa adds that case to ``enable_align``, which fails the mutant and
passes the repaired RTL, after this run. Coverage reached 98.5% of lines and 96.4% of branches.
Static IR drop was 0.208% on ``VDD`` and 0.192% on ``VSS``.

Project checks and reports
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan shift through every chain of the routed netlist
     - 2,604 cycles in each of the four chains, every chain shifts
   * - No control output unknown after reset
     - passed on the RTL and on the netlist
   * - Spares and decap share
     - 1.64%, 80 groups, every square; decap 93.8%
   * - TopMetal2 spacing
     - passed
   * - Stricter antenna deck
     - no marker (48 minutes)
   * - Clock and data slew, every mode, both corners
     - worst clock pin 0.272 ns slow and 0.177 ns fast, at ``sample_tap_east_clk_l0_9/A``
   * - Floorplan on the routed layout
     - **failed**: the check stopped at its first routed net, since OpenROAD's Tcl cannot call the
       optional that a wire's bounding box returns, and its failure case stopped in the same place
   * - Failure cases of the other checks
     - each refused its bad case
   * - Proof of the synthesized netlist against the RTL, and its failure case
     - passed; the changed gate found (exit 1)
   * - IR report at 1.00 and 1.25 times the workload
     - 0.217% and 0.272% on ``VDD``, 0.187% and 0.234% on ``VSS``; twelve times refused
   * - BIST on the routed netlist with slow-corner delays
     - passed, with 1,803 reported timing-check violations in the crossings and the sample
       domain (R19: 1,841)
   * - BIST with every SRAM read 3 ns slower
     - failed, as its failure case requires
   * - Timing with the metal fill as grounded metal (+9.7% capacitance)
     - PASS, worst +0.069 ns (func fast hold), func slow setup +0.509 ns; the case with a
       negative slack refused
   * - Clock targets, slow corner, func, shift, capture
     - PASS 9 of 9: insertion 2.990 ns from the core root and 3.448 ns from the pad, skew
       0.224 ns; hold cells 989, PASS; the failure case refused the late clock, the skew, the
       hold cells and the cut report
   * - Flow's slack against sign-off's, 100 worst paths, 4 modes, 2 corners
     - PASS 16 of 16, 0.0000 ns everywhere; the failure case refused both differences
   * - Regression, seeds 1 to 20, twelve runs each
     - 240 of 240 passed; the table's three bad cases refused
   * - Window run and its early-step case
     - passed in 16.6 s; the case refused as it should
   * - Routed netlist's direct proof against the RTL
     - undecided (exit 2), as in R25 and R30, listed

The floorplan check was mended after this run (eb18b24). Every wire is now decoded, and a patch
is taken as the wire's width around its point. On the same layout in the main tree the check
passes 17 of 17, with a free square of 359.32 um, and its failure case fails ``keepout_free`` and
``keepout_wires`` as it should. CI on that commit ran the placed layout's check and both of its
failure cases.

Not run: ``make r2-drc-extra`` on release 2.1, and the bench of commit 46b38aa, whose
``enable_align`` now catches the time base mutant, in a whole sign-off run.
