R12: whole sign-off on the final commit
=======================================

This run repeats the closing run R10 on commit 4856f99, the head of the branch when it started.
Since R10 (commit 2d58a15), only the bench (commit 5a4a2fc), the documents
and the run records changed; the RTL, constraints and flow did not. A clean checkout was built from
an empty build folder with ``make signoff``: synthesis to the filled and merged GDS, the hand-off
views, the whole sign-off command with every mode and corner, and then the project's checks, their
failure cases, the IR report and the timed BIST run. The whole ``make signoff`` took
116 minutes on 8 threads, of which the sign-off command took 56. The synthesized netlist and
the merged GDS equal R10's byte for byte.

Verdict
-------

::

    SIGNOFF OPEN helmsman (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, levels, faults

The chip is **not signed off**. As in R10, the one open item is the electrical check's slew on
the 18 output bond pads (1.563 ns at the slow corner and 1.026 ns at the typical one, against
0.75 ns), which stands in ``signoff/pending`` as a fault of the command (``tool:``). It was tried
again before this run: with ``IO_BOND_*/pad`` added to the ``[[timing.macro_pin]]`` entry, the
electrical check stops with::

    error run: [[timing.macro_pin]] IO_BOND_*/pad matches no macro or pad pin (INSTANCE/PIN)

The bond pad is a cover cell on the pad's board-side net. No output pad of the kit meets 0.75 ns
at that pin even at 1 pF (its slow table starts at 0.77 ns), so no pad choice removes the item.
``scripts/check_clock_slew.tcl`` measures every pin inside the pad ring against the same limits
in every mode at both corners and passes.

Checks and figures
------------------

Every figure of the sign-off command equals R10's, with one exception: the mutant check now
catches 28 of 30 mutants over all modules (93.3%, against 27 of 30 in R10) and 16 of 20 in
control logic (80%), since the lag test of commit 5a4a2fc catches mutant 24. The record check
passed on all 17 main figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R12
     - Limit
   * - Setup slack, worst mode and corner
     - +0.543 ns (func and bist, slow)
     - at least 0
   * - Hold slack, worst mode and corner
     - +0.099 ns (fast)
     - at least 0
   * - Static IR drop, VDD
     - 0.22% (2.69 mV)
     - 1.6%
   * - Power, typical corner, workload run
     - 39.03 mW
     -
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - LVS
     - 26 of 26 items
     - all
   * - Lines, branches covered
     - 98.4%, 96.1%
     - 90%, 90%
   * - Mutants caught, all modules and control logic
     - 28 of 30, 16 of 20
     - 26 of 30, 14 of 20
   * - Synthesized cells, without buffers and ties
     - 45,508, 43,303
     -
   * - Die area
     - 6,299,698 um2
     - 6,290,000 to 6,310,000
   * - ``bench_correlated_pct``, ``bench_track_latency_cycles``
     - 100, 95
     - at least 100, at most 200
   * - ``clk_core`` latency (slow), clock slew, port skew
     - 4.30 ns, 83 ps, 0.67 ns
     -
   * - Utilization, routed (sign-off command)
     - 58.0%
     -

The bench's twelve runs took 59.6 s in the simulator, against about 32 s in R11, because the
layout steps of the same ``make signoff`` ran beside them; the command notes that over 40 s its
gate-level and mutant checks run slower, and both passed.

Project checks and results
--------------------------

``make checks`` and ``make test-checks`` passed on this layout, each check with its failure
case: the scan shift through all four chains (2,583, 2,582, 2,582 and 2,582 flops), no unknown
control output after reset in the RTL and the netlist, spares and decap, TopMetal2 spacing, the
stricter antenna deck, clock and data slew in every mode at both corners (worst clock pin 0.269 ns,
the clock pad's output at the slow corner, against 0.3 ns), and the floorplan on the routed layout. The spare report
gives 1,105 spare cells in 80 groups, 1.61% of 68,554 instances, a group in each of the 80
squares of 200 um with free room, and decap in 93.7% of the filler area. The hand-off SDC of each
mode reads alone, and the check refuses constraints that source the sign-off helper.

The IR report, on the activity of this run's workload (39.27 mW at the typical corner) with each
rail fed from its five core supply pads alone, gives at 1.25 times that power 3.10 mV (0.258%) on
``VDD`` and 2.67 mV (0.222%) on ``VSS``, against 2%, as in R10.

The BIST test on the routed netlist with the slow corner's SDF at the 7.299 ns core period passed
(``make bist-timed``, 124 s, 24 checks) with the same 1,841 reported timing-check violations as
R10, and failed with every SRAM read made 3 ns slower, as ``make test-bist-timed`` requires.

Not run
-------

As in R10, the kit's extra DRC rules were left out (``decks.extra_rules = false``), the floating
fill is not in the extracted parasitics, and the ``--release`` bars were not run, since a pending
row stands.
